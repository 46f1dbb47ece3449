Release 1.1: the core reset on its own budget, from an empty build
===================================================================

Release 1.0 missed sign-off on one endpoint, ``rst_n`` into
``u_core_reset.stage[0]``, because the limits' catch-all port entry gave it
the north edge's 900 ps (design review, row L1). The limits now give
``rst_n`` 500 ps in ``func``, and ``shift`` keeps 900 ps at 10 ns. This run
is the first ``make signoff`` from a fresh clone with an empty build folder
and an empty home, with that budget and with every OpenROAD stage on a
thread count of its own.

Changes
-------

* ``constraints/fru_ports.sdc`` times ``rst_n`` on ``reset_budget``, which
  is 500 ps in ``fru_func.sdc`` and ``fru_flow.sdc`` and 900 ps in
  ``fru_shift.sdc`` (commit 958e784). The hand-off read-back's plan gives
  ``rst_n`` 500 ps in ``func``.
* ``flow/settings.mk`` pins each stage's threads (``THREADS_*``), and each
  stage key holds its count: 14 for every stage but the two detailed
  routes, which stay at 12 since the router took 29.5 GB there (runs/021),
  and 4 for the views, which run beside the sign-off command. The
  synthesis scripts do not read ``NUM_CORES``.
* ``make signoff`` (``scripts/make_signoff``, commit 3cafd08) builds every
  stage to the final GDS, then runs the sign-off command with the release
  bars beside three chains: the hand-off views, their read-back and the own
  checks; the scan shift simulation and the reset checks on its netlist;
  the reset check on the RTL and the two latency checks. Each step's start,
  end and peak memory go to ``build/signoff-logs``.
* ``signoff/pending`` is empty (commit 1610bd8).

The run is ``make signoff NUM_CORES=14`` in a fresh clone of commit
1610bd8, started at 16:30:31 on 27 December.

Stages
------

Stage times are the log files' dates. Run 022's column is the same stages
at 4 threads in a clean clone beside other runs (2 h 24 min from synthesis
to global routing).

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Ended
     - Minutes
     - Figure at its end
   * - Synthesis
     - n/a
     - 16:36:05
     - 5.6
     - 171,664 cells (release 1.0: 171,647)
   * - Floorplan
     - 14
     - 16:37:26
     - 1.4
     -
   * - Global placement (timing-driven)
     - 14
     - 16:58:15
     - 20.8
     - setup -27.6 ps, 5 endpoints
   * - Electrical repair
     - 14
     - 17:00:22
     - 2.1
     - setup -28.3 ps, 107 endpoints
   * - Setup repair
     - 14
     - 17:02:29
     - 2.1
     - setup +2.3 ps
   * - Detailed placement
     - 14
     - 17:07:49
     - 5.3
     - setup +3.4 ps, 188,380 cells (ideal clocks)
   * - Clock tree
     - 14
     - 17:24:35
     - 16.8
     - clk flops 425.6 to 454.1 ps late at SS
   * - Setup repair after the tree
     - 14
     - 17:28:07
     - 3.5
     - setup -48.0 ps, 676 endpoints
   * - Hold repair after the tree
     - 14
     - 17:36:37
     - 8.5
     - hold +8.1 ps, setup -48.1 ps
   * - Global route and repair
     - 14
     - 18:23:32
     - 46.9
     - setup -13.5 ps over 67 endpoints (-272 ps), hold +4.5 ps, no overflow

The reset stage's hold, -38.4 ps after the tree in run 021 and -42.3 ps at
global route, is met by the tree's hold repair here, since setup now has
about 400 ps in hand on that path. At global route the hold repair worked
for 1,392 endpoints within its 10 ps margin and stopped at +4.5 ps; the
setup repair before it left -13.5 ps, against -55.1 ps (``rst_n``) and
-82 ps in all in run 021. Global routing had no overflow on any layer (M2
43.8%, M3 40.9%, M4 43.7%, M5 20.4%, M6 26.1%, M7 9.0%), so the detailed
route was started.

Detailed route and ECO
----------------------

The detailed route on 12 threads (18:23 to 19:15, 52 min) went through
77,763, 11,792, 8,606, 228, 4, 1, 1 and 0 violations in rounds 0 to 7
(run 021: 76,727 to 0 in 5 rounds, 51 min)::

    route: 0 router markers, 0 antenna violations, 0 unrouted nets

The ECO's repair on the extracted route (19:15 to 19:26) started from
-30.3 ps of setup at SS and -12.3 ps of hold at FF, with 175 slew misses.
It put 123 buffers on 54 nets over the slew limit, resized 549 cells (474
of them to a faster threshold) and added 948 hold buffers, 1,899 cells in
all against run 021's 1,368. Its route from the guides (19:26 to 20:28,
62 min) went through 78,713, 11,977, 8,747, 184, 8, 4, 4 and 0 violations::

    eco: 0 router markers, 0 antenna violations
    eco_after: slow corner, worst setup slack -18.7 ps, worst hold slack 22.5 ps
    eco_after: fast corner, worst setup slack 121.7 ps, worst hold slack 2.2 ps
    eco_after: 0 slew and 0 capacitance violations

The threshold swap then stopped at once::

    [ERROR STA-2201] get_property -object_type must be specified with object name argument.
    Error: eco_vt.tcl, 105 STA-2201

Its paths now start at the ``clk`` port, since the worst ones are launched
by registers on the propagated clock, and ``get_cells -of_objects`` on that
port's pin gave four cells, which the script took for one. In run 023 every
path that it read started at an input port, whose pin gives no cell. A port
pin is now a boundary like a register pin (commit b16e7b6). ``make
signoff`` ended there, with the flow step failed and no other step run::

    flow               FAIL 16:30:31 20:26:34  236 min  28.4 GB  build/signoff-logs/flow.log

The fixed stage and the final stage were then run in the same clone with
``make final`` from the keys, every earlier stage up to date.

With that fixed, the swap ran but changed only 12 cells, on paths from
``m_axis_tready`` into the egress aligner, and left the worst paths at
-18.7 ps::

    vt: pass 1, 30 endpoints under 10 ps, 12 cells swapped
    vt: pass 2, 24 endpoints under 10 ps, 0 cells swapped
    vt_after: slow corner, worst setup slack -18.7 ps, worst hold slack 22.5 ps

Those paths run from a search lane's ``piece_start8`` through 20 cells,
most of them LVT, into ``u_insert.apply_tail_start8``, with the launch
clock 452.0 ps late and the capture clock 376.1 ps early at SS. A probe of
the path's pins showed that OpenSTA lists them from the endpoint back to
the clock source. The script cleared its list at every register pin and
kept what came after the last one, which on a register-launched path is
nothing (the clock buffers that followed were dropped again at the
``clk`` port). On run 023 every path under the margin came from an input
port, so the order did not show. The script now walks back from the
endpoint and stops at the first register, latch, clock gate, macro or port
(commit 1b1870a), and the two stages were run again.

After the swap 51 cells had their SLVT twins, none undone for hold::

    vt: pass 1, 30 endpoints under 10 ps, 51 cells swapped
    vt: pass 2, 11 endpoints under 10 ps, 0 cells swapped
    vt_after: slow corner, worst setup slack -12.3 ps, worst hold slack 22.5 ps
    final: slow corner, worst setup slack -12.3 ps, worst hold slack 18.1 ps
    final: fast corner, worst setup slack 121.6 ps, worst hold slack 2.2 ps
    final: 0 slew and 0 capacitance violations

The insert engine's paths now pass. The two endpoints left below zero,
``u_gather.u_align.m_axis_tdata[3]`` at -12.3 ps and ``[0]`` at -11.2 ps,
are the egress enables from ``m_axis_tready`` (500 ps budget), which run
through a BUFx10 driving 50 loads and 50.7 fF and then an OR4x1 whose
input wire and gate take 136 ps. Every cell on them is already SLVT, so no
swap can help, and a cell of another size moves wires. The ECO's repair
ended at +16.3 ps, short of its 30 ps margin on 19 endpoints, and after its
route from the guides these two read -12.3 and -11.2 ps. The same route
moved the same enables by up to 24 ps in run 020 and 9 ps in run 023.

The reset stage
---------------

Our own timing of the final database (flow extraction, slow and fast
corners, ``make flow-script`` on ``6_final.odb`` and ``6_final.spef``) for
``rst_n`` into ``u_core_reset.stage[0]``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``func`` (500 ps)
     - +180.8 ps
     - +296.5 ps
     - +106.4 ps
     - +46.7 ps
   * - ``shift`` (900 ps at 10 ns)
     - +8,782.5 ps
     - +8,898.2 ps
     - +107.2 ps
     - +46.5 ps

Release 1.0 read -58.7 ps of setup and -35.3 ps of hold at SS there. TT was
not timed here, and the sign-off command has not yet run on this database.

What is open
------------

* The two egress endpoints above. A post-route repair that can size and
  buffer and then route only the nets that it touched would fix them
  without moving the rest, but the flow's ECO route draws every net again
  from its guide, which takes an hour and moves these paths again.
  Their fix is the next step, judged on the same database.
  A probe of such a repair on the swapped database (a script of its own,
  not kept) resized the two OR4x1 gates to OR4x2 and swapped pins on four
  cells, which took the estimate to +8.5 ps, and its hold repair at the
  10 ps margin added 72 buffers. It legalized the 128 cells that changed,
  unrouted their 261 nets and ran the router on them alone. The router's
  first round stopped at 70% with 248 violations on DRT-1231 (a scan
  enable pin with no access point), which ``flow/eco_route.tcl`` meets by
  unrouting the named nets and routing again; the probe did not. A stage
  built on it must also skip pin swaps, or unroute their nets, and repair
  hold only below zero.
* ``make signoff`` has not run to its end. Its flow step failed on the
  swap's crash after 3 h 56 min; the flow's stages are now up to date in
  the clean clone's build folder, so a ``make signoff`` there resumes from
  the keys. The sign-off command, the views, the own checks, the scan
  shift simulation and the reset checks have not run on this database.
* Peak memory of the flow step was 28.4 GB, the detailed route's.
