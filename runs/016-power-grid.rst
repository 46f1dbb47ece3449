Power grid for the static drop limit
====================================

Run 015's sign-off read a static drop of 4.19% (29.3 mV) on VDD against the
specification's 3%, at the level-3 memory in the east column
(``u_insert.u_levels.u_level3.g_64x28.u_macro``), and 1.76% (12.3 mV) on
VSS at the same memory. Every other memory read under 10 mV, and the worst
cell 12.7 mV, right beside it. The grid is rebuilt here on a copy of run
015's final database, and each change is judged by its drop.

Cause
-----

Sign-off's current file of run 015 shows how the solver loads a memory: its
current enters each M4 supply pin at the middle of the memory and runs along
the pin to the M5 straps that cross it::

    M4,391.2040,217.6320,M4,393.3610,217.6320,4.847e-04
    M4,391.2040,217.6320,M5,391.2040,217.6320,4.847e-04

The level-3 memory is only 6 um tall, so its 5.5 mA (3.82 mW) goes through
eight 0.096 um pins and two M5 straps of each net. The VSS M8 strap and an
M9 strap ran right over it, but the nearest VDD M8 straps were 10 um away,
so on VDD the current went on through 0.12 um M5 straps (3.9 ohm/um). That
is the 17 mV between the memory and the cells around it.

Method
------

``scripts/grid_trial.tcl`` reads the database, removes the VDD and VSS
special wiring and pins, sources a grid script (``flow/pdn.tcl`` unless
``GRID_PDN`` names another), writes the database and estimates the drop of
each rail with OpenROAD's solver. It takes the instance powers of sign-off's
``power/instances.tsv`` of run 015 with the specification's macro powers
added, the kit's sheet and cut resistances (M8 and M9 at M7's 0.4 ohm a
square), and feeds each net over its M9 pins. It also lists the grid's
boxes, from which ``scripts/grid_area.py`` gives the share of each signal
layer under grid metal. One trial takes about 9 minutes and 5.5 GB::

    GRID_DB=build/run015/6_final.odb GRID_OUT=build/trials/t7 GRID_REBUILD=1 \
      GRID_POWER=build/run015/power.tsv GRID_LIMITS=signoff/fru.limits.toml \
      make flow-script SCRIPT=scripts/grid_trial.tcl
    $PYTHON_EXE scripts/grid_area.py build/trials/t7/grid_shapes.txt

With run 015's own grid left in place the estimate read 4.22% on VDD and
1.80% on VSS at the same memory, against sign-off's 4.19% and 1.76%. The
rebuilt databases keep their routed signal wires, and the new straps and
stacks overlap some of them, so they have shorts that a flow from the
floorplan would not have. We did not count them, and they do not change
the drop of the supply nets.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - VDD
     - VSS
   * - run 015, sign-off
     - grid of run 015
     - 4.19% (29.3 mV)
     - 1.76% (12.3 mV)
   * - t0
     - grid of run 015, rebuilt
     - 4.22% (29.6 mV)
     - 1.80% (12.6 mV)
   * - t1
     - M8 straps every 10.8 um for each net (from 21.6), M5 to M8 cuts 78 nm apart
     - 2.91% (20.4 mV)
     - 1.82% (12.7 mV)
   * - t2
     - t0 and a macro grid of M5 pairs every 3.072 um over every memory
     - 8.66% (60.6 mV)
     - 6.69% (46.8 mV)
   * - t3
     - t1 and M9 straps every 12.288 um for each net (from 24.576)
     - 2.74% (19.2 mV)
     - 1.73% (12.1 mV)
   * - t4
     - t3 with M8 straps of 3.2 um
     - not built
     - not built
   * - t5
     - t3 with M5 straps of 0.216 um (from 0.12)
     - 1.79% (12.5 mV)
     - 1.17% (8.2 mV)
   * - t6
     - t5 with M5 to M8 stacks at most eight cuts tall
     - 1.97% (13.8 mV)
     - 1.40% (9.8 mV)
   * - t7
     - t6 with rail stacks two cuts across (the new ``flow/pdn.tcl``)
     - 1.97% (13.8 mV)
     - 1.40% (9.8 mV)
   * - t7, sign-off
     - as t7
     - 1.96% (13.7 mV)
     - 1.38% (9.7 mV)

The worst point of every trial is the level-3 memory. In t7 the worst
cells read 5.1 mV on VDD and 5.7 mV on VSS, and the next memory (level 2)
3.5 and 3.7 mV.
The macro grid of t2 took the core's M5 straps away over every memory and
its halo, and with them the stacks to M8 there, so the memories hung on the
M6 straps alone. pdngen refused M8 straps over 2.0 um (PDN-0107), so t4 never
ran. Limiting the stacks in t6 cost 1.2 mV and saves M6 tracks (below). In
t7 the memory's own M4 pins and V4 cuts take 7.4 mV of the 13.8, which no
strap pitch away from its middle removes.

Cost in routing tracks
----------------------

``grid_area.py`` on run 015's grid and on t7, as shares of the core: the
area under grid metal, and the share of a layer's tracks that meet grid
metal somewhere (for the vertical layers and M6):

.. list-table::
   :header-rows: 1

   * - Layer
     - Area, run 015
     - Area, t7
     - Tracks, run 015
     - Tracks, t7
   * - M2
     - 4.74%
     - 4.73%
     - n/a
     - n/a
   * - M3
     - 0.14%
     - 0.13%
     - 3.3%
     - 3.0%
   * - M4
     - 0.29%
     - 0.48%
     - n/a
     - n/a
   * - M5
     - 3.93%
     - 7.07%
     - 3.9%
     - 7.1%
   * - M6
     - 11.03%
     - 11.14%
     - 25.3%
     - 21.9%
   * - M7
     - 0.29%
     - 1.02%
     - 3.9%
     - 6.9%

The wider M5 straps take 3.2% more of the M5 tracks, on a layer that global
routing of run 015 filled to 14.9%. The rail stacks under them are held to
two cuts across, so M3 loses nothing. M4 gains 0.19% of area, mostly in the
V4 cuts on the memories' own supply pins. Twice as many M5 to M8 stacks at
0.6 um instead of 1.57 um tall leave fewer M6 tracks cut (21.9% against
25.3%), and their M6 pieces now stay under the 0.64 um width of M6.W.2,
which run 015's DRC run flagged 458 times, at stack pieces of 0.12 by
1.57 um. On M7 the stacks are
0.21 um wide instead of 0.12 um and take 3% more of the tracks, all outside
the reserved bands, where run 015 used 27.9% of the tracks. M8 and M9
carry no signals.

The M5 to M8 stacks now have their cuts 78 nm apart, for the kit's V6
spacing of 45 nm. Run 015's stacks had them 66 nm apart (34 nm of
spacing), and its DRC run has 27,733 V6.S.1-2-3 markers.

Sign-off
--------

``signoff run build/signoff-cfg/fru-grid.toml --only ir --out
build/signoff-ir-1 -j 4``, with a copy of ``signoff/fru.toml`` whose files
point at t7's database and run 015's netlist. It needs no GDS. To judge
``ir`` it also ran the workload's activity, extraction and power, which it
does not report as checks with ``--only``, and took 26 minutes. The total
power is again 167 mW::

    drop/VDD  1.961 % (at most 3), 13.7 mV at u_insert.u_levels.u_level3.g_64x28.u_macro (393.361, 220.32)
    drop/VSS  1.3821 % (at most 3), 9.67 mV at u_insert.u_levels.u_level3.g_64x28.u_macro (393.361, 219.936)
    note: static, with ideal supplies: VDD over its 36 pin shapes on M9; VSS over its 36 pin shapes on M9

Both rails pass. The check still ends in FAIL on one item: the copy keeps
the name ``fru``, so the row ``fru:ir`` of ``signoff/pending`` applies, and
nothing fails under it. The row stays until a run of the whole flow with
this grid passes, since run 015's own database still reads 4.19%.

The floorplan stage with the new ``flow/pdn.tcl`` ran on run 015's
netlist (``make flow-script SCRIPT=flow/floorplan.tcl``, 1.5 minutes)::

    floorplan: 17 macros legal
    floorplan: 374908 supply pins connected

and gave 36 M9 pins on each net, each over the core's full height.

Not checked
-----------

The new grid has not been through placement and routing, so its effect on
them and on timing is not known, nor its DRC. The drop figures are those
of run 015's power and placement.
