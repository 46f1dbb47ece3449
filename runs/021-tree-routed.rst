Reworked clock tree through routing
===================================

This pass takes the clock-tree stage of runs/019 through global and
detailed routing, on run 018's placement. The placement databases and their
keys were copied from run 018's build folder into a fresh one, so ``make``
started at the tree stage, with the sources of main at commit ce6aa8e (the
tree stage of commit f105cb4 and the clock-tree settings).

Tree and repair
---------------

The stage reproduced the trial of runs/019 line for line::

    cts_balance: 423.1 / 436.2 / 451.3 ps (min / median / max)
    cts: 17 SRAM taps, 7 delay buffers on them
    cts_setup: worst setup slack -61.2 ps, total -13733 ps, 827 failing endpoints
    [INFO RSZ-0046] Found 6698 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8798 hold buffers.
    cts: worst setup slack -61.3 ps, total -13513 ps, 821 failing endpoints
    cts: worst hold slack -38.4 ps

Our check on the tree stage's database (``make check-clock-tree``, after the
hold repair, where runs/019 read the tree before it)::

    clock clk: port clk, period 1000 ps, 7428 tree buffers, 52909 flip-flops, 17 macros
      slow: insertion 424.1 / 437.9 / 452.9 ps (min / mean / max), skew 28.8 ps
      fast: insertion 255.5 / 262.8 / 272.8 ps (min / mean / max), skew 17.3 ps
    clock axil_clk: port s_axil_aclk, period 2000 ps, 46 tree buffers, 164 flip-flops, 0 macros
      slow: insertion 431.4 / 433.0 / 435.2 ps (min / mean / max), skew 3.8 ps
      fast: insertion 224.6 / 225.8 / 227.6 ps (min / mean / max), skew 3.0 ps
    clock_tree: pass

Every SRAM clock leads the flops at FF by 47.8 (``u_lookup.u_bank_c``) to
66.4 ps. Run 018's tree, on the same placement, read 81.4 ps of skew at SS,
45.0 ps at FF and 12 misses.

Global route and repair
-----------------------

::

    global_route_before_repair: worst setup slack -110.9 ps, total -37101 ps, 1396 failing endpoints
    global_route: 10 slew and 0 capacitance violations
    global_route: worst setup slack -55.1 ps, total -82 ps, 17 failing endpoints
    global_route: 209797 cells, 33417 of them buffers, 5.6% SLVT
    global_route: worst hold slack -42.3 ps

Against run 018 at the same point:

.. list-table::
   :header-rows: 1

   * - Global route
     - Run 018
     - This pass
   * - setup before repair, worst / total
     - -96.7 ps / -45.2 ns (1,378)
     - -110.9 ps / -37.1 ns (1,396)
   * - setup after repair, worst / total
     - -50.0 ps / -62 ps (6)
     - -55.1 ps / -82 ps (17)
   * - hold after repair
     - -39.2 ps
     - -42.3 ps
   * - cells / buffers
     - 209,098 / 32,718
     - 209,797 / 33,417
   * - SLVT
     - 3.8%
     - 5.6%

The worst setup and hold are ``rst_n`` into the core reset's first stage
in both passes (the repair's last line names it). Setup repair left 16
other endpoints missing by -27 ps in all here, against 5 by -12 ps in run 018.

Detailed routing
----------------

Detailed routing started on 8 threads beside run 020's sign-off run, and
the kernel stopped it for memory in its third round (76,727 violations after
round 0, 11,773 after round 1). Its process had been given the first claim
on being stopped, so the sign-off run went on. Together the two needed about
47 GB: the router's 28 GB and the sign-off command's own 14 GB with a 4 GB
timing session. A second start on 10 threads, once the sign-off run had
ended, repeated the first rounds exactly (76,727 and 11,773 violations) and
was in its third round when this record was written; it ends with the
session, so the route is to be run again alone from the saved
``5_global_route.odb``, followed by the ECO with its margins.
