Clean checkout through global routing
=====================================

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

Not run from this checkout: detailed routing, the ECO, the final stage
and the sign-off run. Run 021's detailed route started from the same
``5_global_route.odb``, and its first rounds gave the same counts on 8, 10
and 12 threads (runs/021). The stages after global routing take about
2 h 10 min on 12 threads and the sign-off run about 2 h, which with the
stages above does not fit in one working session of this machine, so a
single ``make signoff`` from a clean checkout has not been run to its end.
