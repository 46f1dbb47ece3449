Threshold swap on the ECO database, and the release run
======================================================

Run 021's sign-off left two kinds of setup miss: the ``rst_n`` input into
the core reset's first stage (the limits' catch-all port entry, see
``signoff/pending``) and one ``func`` endpoint at SS, ``m_axis_tready`` into
``u_gather.u_align.m_axis_tdata[0]``, by 7.9 ps. This run fixes the second
on run 021's routed ECO database without touching a wire, builds the final
database again, and takes it through ``signoff run --release``.

Cause
-----

The path runs from ``m_axis_tready`` through the egress stall logic and a
BUFx24 that fans out to 64 alignment registers, then an OR4, a buffer that
drives 15.5 fF of wire, and an OA21 at the register. In run 021's sign-off
report the last two cells were the only LVT cells on the path::

    64   67.0681    0.0366    0.0613    1.1427 v place35784/Y (BUFx24_ASAP7_75t_SL)
     1    0.7998    0.0222    0.0916    1.2343 v _234360_/Y (OR4x1_ASAP7_75t_SL)
     1   15.5063    0.0407    0.0371    1.2714 v place34087/Y (BUFx5_ASAP7_75t_L)
     1    0.5756    0.0145    0.0545    1.3259 v _234361_/Y (OA21x2_ASAP7_75t_L)
                                        -0.0079   slack (VIOLATED)

The ECO's repair had met the path, and the route from the guides moved it
back by a few picoseconds (runs/021). A resized or added cell would need
another route from the guides, about an hour, which can move other paths
the same way.

Fix
---

``flow/eco_vt.tcl`` (``make eco-vt``, which ``make final`` now takes) reads
the ECO database with the extraction that the ECO's route stage wrote,
finds every path within 10 ps of setup at SS, and swaps the LVT and RVT cells of its data part to their SLVT
twins, which have the same footprint and pins. A swap that would take a pin
below 10 ps of hold is undone, so that a path which misses both, such as
``rst_n``'s, is not made worse. On this database the ``rst_n`` path had no
LVT or RVT cell in its data part, so no swap was tried there. No wire
changes, so the ECO's extraction stays valid and no route is run.

Reading that extraction gives over 1,000 warnings (STA-1652, the message
limit) on the nets of the ECO's slew buffers and the ``axil_clk`` root
delay chain, whose names equal an instance's until the final stage renames
them, so some of their wire parasitics are missing from this stage's
timing. The ECO's route stage reads the same file the same way. None of
these nets is on the swapped paths, and the sign-off run extracts the final
database afresh.

::

    vt: pass 1, _234361_ OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_SL, endpoint u_gather.u_align.m_axis_tdata[0]$_DFFE_PP_/D at -8.5 ps, hold 44.625359 -> 42.625957
    vt: pass 1, place34087 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL, endpoint u_gather.u_align.m_axis_tdata[0]$_DFFE_PP_/D at -8.5 ps, hold 50.804806 -> 49.046822
    vt: pass 1, _234329_ OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_SL, endpoint u_gather.u_align.m_axis_tdata[4]$_DFFE_PP_/D at -0.3 ps, hold 38.09919 -> 36.461082
    vt: pass 1, place34090 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL, endpoint u_gather.u_align.m_axis_tdata[4]$_DFFE_PP_/D at -0.3 ps, hold 43.073101 -> 41.110367
    vt: pass 1, _234313_ OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_SL, endpoint u_gather.u_align.m_axis_tdata[6]$_DFFE_PP_/D at 4.8 ps, hold 37.060131 -> 35.474041
    vt: pass 1, place34092 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL, endpoint u_gather.u_align.m_axis_tdata[6]$_DFFE_PP_/D at 4.8 ps, hold 41.068039 -> 39.055676
    vt: pass 1, 9 endpoints under 10 ps, 6 cells swapped
    vt: pass 2, 7 endpoints under 10 ps, 0 cells swapped
    vt: 6 cells swapped to SLVT, 0 swaps undone for hold

The seven endpoints left under the margin have no LVT or RVT cell on their
data path, or are the ``rst_n`` stage. The first version of the stage read
every path's cells while it swapped, and OpenROAD stopped on an assertion
in the timing graph, since a swap rebuilds the graph under the path
objects; the stage now reads the paths into names first.

The final stage then ran on the swapped database (``make final
NUM_CORES=4`` at commit c173294; the earlier databases are run 021's, copied
into a fresh build folder, and their keys equal that commit's sources)::

    final: slow corner, worst setup slack -59.3 ps, worst hold slack -33.3 ps
    final: fast corner, worst setup slack -15.2 ps, worst hold slack -29.9 ps
    tns max -59.3

Against run 021's final stage, total negative slack went from -68.0 to
-59.3 ps, which is the ``rst_n`` endpoint alone.

Release run
-----------

``signoff run signoff/fru.toml --release -j 10`` on run 023's final
database, at commit c173294, in 2 h 53 min beside the own checks, the scan shift
simulation, the hand-off views and a CI rehearsal. Its last lines::

    PASS  macros       31 of 31 items passed, 9675 s
    PASS  routing      6 of 6 items passed, 10383 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL fru (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

``slack`` fails on ``rst_n`` alone, under its pending row, which a release
run counts as a failure::

    fail setup/func/SS: -0.058661 ns (at least 0), rst_n to u_core_reset.stage[0]$_DFF_P_/D; 1 of 113469 endpoints miss, by 0.05866 ns in all
    fail hold/func/SS: -0.035266 ns (at least 0), rst_n to u_core_reset.stage[0]$_DFF_P_/D; 1 of 113469 endpoints miss, by 0.03527 ns in all

The same holds at TT and FF and for hold in ``shift``: one endpoint at
each, ``rst_n``. The egress endpoints of the swap now pass at SS, the
worst of them by 3.0 ps (``m_axis_tdata[11]``), and ``m_axis_tdata[0]``
by 5.3 ps, against -7.9 ps in run 021.

Every other figure equals run 021's: static drop 1.97% on ``VDD`` and
1.39% on ``VSS`` at the level-3 memory, 193.3 mW, clock latency 405.0 ps,
skew 52.4 ps, port-register skew 20.8 ps, clock slew 46.1 ps at TT, 0
opens of 212,835 signal nets, 0 shorts, 2.37 m of wire, cell area
37,727 um2. The ``record`` check compared the run's main figures with
``runs/signoff.csv``, which run 021 recorded, and found each within 2%;
the file is left as run 021 wrote it.

The pending row that the run read still carried run 021's wording, with
the 7.9 ps endpoint that this run removed. The row now names ``rst_n``
alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021
     - Run 023
   * - worst setup at SS, ``func``
     - -58.7 ps (``rst_n``)
     - -58.7 ps (``rst_n``)
   * - endpoints missing setup at SS, ``func``
     - 2
     - 1
   * - total negative setup slack at SS
     - -66.5 ps
     - -58.7 ps
   * - worst hold, both modes
     - -35.3 ps (``rst_n``)
     - -35.3 ps (``rst_n``)
   * - SLVT cells
     - 12,076 (5.73%)
     - 12,082 (5.73%)
   * - verdict
     - SIGNOFF FAIL (``electrical``, a stale pending row, and ``slack``)
     - SIGNOFF FAIL with ``--release`` (``slack``)

Own checks, simulations and views
---------------------------------

On the same database, beside the sign-off run:

* ``make signoff-own NUM_CORES=2``: every check passes, with run 021's
  figures (utilization 50.41%, SLVT 5.73% with 12,082 of 210,874 cells,
  8 chains of 6,634 and 6,635 flops with every scan enable on ``scan_en``,
  signals on M1 to M7 with none in a band, M7 use 2,516 of 4,608
  allocated tracks, LEF bands clear, clock tree 424.1 / 437.9 / 452.9 ps
  at SS with 28.8 ps of skew);
* ``tests/scan/run build/flow/6_final.odb``: ``SCAN PASS: 8 chains, 6891
  cycles``;
* ``make reset-check-netlist``: ``reset check: PASS, every control output
  known for 64 clk cycles after reset``, and ``make
  reset-check-netlist-demo`` on a copy of the same netlist whose read
  response valid flop loads its own output: the check fails on
  ``s_axil_rvalid`` (and on ``s_axil_arready``, which follows it), as it
  must;
* ``make handoff FINAL_GIVEN=1 NUM_CORES=4`` and ``make handoff-check``:
  every view read back without a difference, with the clock latencies of
  run 021 to the tenth of a picosecond::

      compare: latency: slow clk min 239.8 max 413.0 ps, func mean 369.0 reference 369.0, shift mean 369.4 reference 369.3
      compare: latency: fast clk min 182.7 max 307.1 ps, func mean 271.5 reference 271.4, shift mean 271.2 reference 271.1
      compare: compared: 210891 instances in the netlist and the database
      handoff_check: every view read back without a difference

The layout picture drawn from run 023's GDS is byte for byte run 021's,
since no metal moved.

Not run
-------

The stages before the swap from a clean checkout: a fresh clone rebuilt
them through detailed routing and the ECO's repair, byte for byte run
021's (runs/022); the ECO's route, the swap and the final stage have not
been run from it. A recording sign-off run on run 023, since
the release run compared with run 021's record and found it within 2%.
