Run 031's global route again, to read its paths
================================================

Run 031 was stopped in global route with setup at -437.9 ps before repair,
against run 030's -122.9 ps, and its paths were not read. The machine was
replaced since, so run 034 lays the same RTL (ac140a9, whose RTL and flow
are those of run 031) out again with ``make route-global NUM_CORES=14`` in
a separate checkout, beside simulation and proofs on the same machine.

Every stage repeated run 031's figures to the digit: placement -3.9 ps
over 19 endpoints, the clock tree stage -82.9 ps over 1,030 endpoints and
-0.5 ps hold, and global route with no overflow and -437.9 ps before
repair (TNS -114,864 ps, 2,529 endpoints).

The path behind -437.9 ps
-------------------------

The five worst paths end on the enables of the crossbar's parking clock
gate and its copies (``u_crossbar.g_park[0].u_park_gate.u_icg_copy_*``).
One ``AND3x1`` drives the enable of all 31 copies over 76.3 fF:

.. code-block:: text

   31   76.3  735.3  130.7 1056.4 v _210907_/Y (AND3x1_ASAP7_75t_L)
             1442.1  455.3 1511.7 v u_crossbar.g_park[0].u_park_gate.u_icg_copy_1/ENA (ICGx4_ASAP7_75t_SL)
   ...
                            -437.9   slack (VIOLATED)

The clock tree stage copies each clock gate for every group of up to
``CTS_GATE_SINKS`` registers and places each copy among its registers, and
connects each copy's enable to the original enable net. The parking gate's
registers span the die, so that net runs to 31 places at once, and no
repair sees it before global route, whose first step is the electrical
repair. That repair found 1,032 slew and 46 capacitance violations,
inserted 2,026 buffers on 983 nets and resized 145 cells, and setup then
read -210.6 ps with the route stage's 15 ps margin, the worst on a search
lane of the insert engine (``u_insert.g_lane[1]``).

So the -437.9 ps was the unrepaired enable net, not a fault of the route.
Buffering the copied gates' enables in the clock tree stage, where the
copies are made, would show the real figure one stage earlier.
