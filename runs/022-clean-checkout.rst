Clean checkout through the ECO's repair
=======================================

This run checks that main rebuilds run 021's databases from its own
checkout. A fresh clone of main at commit 9e1ce22, with an empty build
folder, ran ``make route-global NUM_CORES=4`` (synthesis to global routing
with its repair) at the lowest priority, beside run 021's detailed route
and ECO. Each database was then compared byte for byte (``cmp``) with run
021's, which was built stage by stage in other folders and sessions.

.. list-table::
   :header-rows: 1

   * - Stage
     - File
     - Finished
     - Against run 021
   * - synthesis
     - ``1_synth.v``
     - 16:52
     - identical
   * - floorplan
     - ``2_floorplan.odb``
     - 16:54
     - identical
   * - global placement
     - ``3_global_place.odb``
     - 17:26
     - identical
   * - placement repair
     - ``3_repaired.odb``, ``3_resized.odb``
     - 17:30
     - identical
   * - detailed placement
     - ``3_place.odb``
     - 17:37
     - identical
   * - clock tree, setup and hold repair
     - ``4_1_cts_tree.odb``, ``4_2_cts_setup.odb``, ``4_cts.odb``
     - 18:22
     - identical
   * - global routing and repair
     - ``5_global_route.odb``, ``5_global_route.guide``
     - 19:11
     - identical

The global route's last lines equal run 021's::

    global_route: worst setup slack -55.1 ps, total -82 ps, 17 failing endpoints
    global_route: 209797 cells, 33417 of them buffers, 5.6% SLVT
    global_route: worst hold slack -42.3 ps

The whole pass took 2 h 24 min on 4 threads beside the other runs.

Detailed routing
----------------

In a later session the same clone ran ``make route NUM_CORES=12``. The
first start, at the lowest priority beside the release sign-off run of
runs/023, was stopped by the kernel's out-of-memory killer 20 minutes in,
as its priority asked: the router holds about 29 GB and the sign-off run
about 20. The second start ran alone after that run and repeated run 021's
rounds exactly (76,727, 11,773, 8,564, 238, 1 and 0 violations)::

    route: 0 router markers, 0 antenna violations, 0 unrouted nets
    [INFO DRT-0267] cpu time = 13:22:34, elapsed time = 01:16:04, memory = 24086.26 (MB), peak = 29564.72 (MB)

``5_route.odb`` is byte for byte run 021's (``cmp``). The route took
1 h 16 min, against run 021's 51 min on the same thread count, with the
machine otherwise idle; we have not found why.

The ECO's extraction and repair followed (``make
build/flow/5_eco_placed.odb NUM_CORES=12``, 18 minutes). Its SPEF equals run
021's but for the date line of the header, and ``5_eco_placed.odb`` is byte
for byte run 021's::

    eco: 42 nets over the slew limit on extracted parasitics, 108 buffers
    eco: 1368 cells new, resized or moved, 2826 nets with new global routes

Not run from this checkout: the ECO's route, the threshold swap, the final
stage and the sign-off run. They take about 1 h 15 min and the sign-off run 2 h
15 min to 2 h 55 min, which with the stages above does not fit in one
working session of this machine, so a single ``make signoff`` from a clean
checkout has not been run to its end. The build folder keeps the routed
database, so ``make final`` in the same clone continues from it.
