Release 1.2's layout with its last mends: the flow's route margins and a second ECO round
=========================================================================================

Run 031 lays out release 1.2's RTL with the mends of review rows P4 and P6
from synthesis, with the flow changes below. It starts from run 030's
findings: the first extraction of the routed database read setup at SS
77.9 ps worse than global route's estimate, and the ECO's route made it
worse again.

Global route against extraction in run 030
------------------------------------------

We compared, net by net, the wire capacitance that global route estimated
for run 030's ``5_global_route.odb`` with what the extraction of
``5_route.odb`` read. Summed over the nets of each size bin the two agree
to within 0.99 to 1.12, but the 90th percentile of the ratio is 1.18 to
1.27: one net in ten is a quarter longer routed than estimated. The nets
that the route left over the slew limit are of that kind, long nets of
many loads behind weak drivers, and global route had repaired them only to
the limit itself. The route then left 752 slew misses where global route
had left 69.

The nets that the ECO left untouched came out of its route with the wires
of the first route. The nets that it touched, 7,626 of them, got new
global routes through a routed, crowded die and came out much longer. A
key bit of the lookup's refused-key entries (``net53992``) was estimated at
30.9 fF and routed at 36.5 fF; after the ECO its buffered net
(``eco_slew_net81693``) held 60.9 fF of wire and gave 0.718 ns of slew at
``g_key[6].value[11]/D``. That is how the ECO took setup from -77.9 to
-132.1 ps.

Flow changes
------------

- Global route repairs slew and capacitance to 75% of their limits
  (``ROUTE_SLEW_MARGIN`` 25) and setup to a 15 ps margin
  (``ROUTE_SETUP_MARGIN``), so that nets a quarter longer once routed
  still meet the limits.
- The ECO legalises only new and resized cells (the others are locked),
  destroys the wires of only the nets on changed cells and routes them
  from new global routes, so the untouched nets keep their wires. A route
  that stops with DRT-1231 (a pin without an access point) has the named
  nets' wires destroyed and is run again, up to three rounds.
- A second ECO round, ``5_eco_fix``, reads the first round's extraction,
  buffers the nets still over the slew limit, repairs hold on the
  extracted wires and routes only the changed nets again, ahead of the
  threshold swap.

The second round on run 030
---------------------------

We ran ``flow/eco_fix.tcl`` once on run 030's databases, in a scratch
folder (``make flow-script`` on 6 threads), to see that it works. Before
it, run 030's threshold-swapped database read -38.2 ps setup at SS, -9.6
ps hold at FF and 110 slew misses. It buffered 45 nets over the slew limit
with 71 buffers and repaired hold at 204 endpoints with 195 buffers; 266
cells were new, resized or moved and 502 nets were given new global
routes. The first detailed route round stopped with DRT-1231 on two pins
after about 50 minutes, the named nets' wires were destroyed and the
second round was running when the machine that held the run was
replaced, so its result and the scratch folder are lost. The stage is in
the flow, but it has not yet completed on any database.

The layout of the mended RTL
----------------------------

``make final NUM_CORES=14`` ran at 210f452 (the RTL with the mends of
review rows P4 and P6 and the flow changes above) in a separate checkout,
beside simulation and proofs on the same machine. It was stopped in global
route, to free the machine before this tree landed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Synthesis
     - 220,826 cells (run 030: 221,041)
   * - Floorplan
     - 73,618 um2 of instances, 57% of the core (run 030: 73,125, 56.9%)
   * - Global placement
     - 243,560 cells, -168.4 ps worst setup, 2,062 failing endpoints (run
       030: -168.7 ps, 1,920)
   * - Placement after repair
     - 244,283 cells, -3.9 ps worst setup over 19 endpoints after
       legalisation (run 030: +0.2 ps)
   * - Clock tree and hold repair
     - 271,894 cells, 44,841 buffers, -82.9 ps worst setup over 1,030
       endpoints, -0.5 ps worst hold (run 030: -46.0 ps over 1,333, -0.2
       ps)
   * - Global route
     - -437.9 ps worst setup before repair (run 030: -122.9 ps); stopped
       during the setup repair at -117.6 ps

The tree stage and global route read worse than run 030's, before the new
margins act (they apply only to global route's repairs). We have not read
the paths behind the -437.9 ps, so whether they come from the mends'
logic (the free list's adjusted counts or the gather's new step) or from
placement is not known. Run 031 gave no routed database, no extraction and
no sign-off figures, and the margins are untried at detailed route.
