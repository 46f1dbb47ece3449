CI flow at commit 96b2a84
=========================

Run: ``make flow-ci`` with 8 threads in a fresh clone, on the RTL of commit
96b2a84 (the insert engine's context cache grown to 32 entries), as CI runs
it.

From the logs::

    327898  7.5E+04 cells
    Chip area for module '\fru': 75023.008680
    scan: 63445 flops swapped to SDFH
    floorplan: 80161 um2 of cells and macros in a core of 490.4 x 326.9 um
    floorplan: 17 macros legal
    global_place: 17 macros legal
    global_place: check_setup clean
    global_place: worst setup slack -2004.8 ps

Total negative slack -20,845 ns, at global placement, placed for wirelength
alone, with nothing repaired. The worst paths now start at the lookup's
header queue head (``u_lookup.u_queue.oldest``) and end in the per-context
signature, live and closing flip-flops: a decode to 256 contexts with its
loads spread over the die. The insert engine's cache doubled the engine
(unit synthesis 60,271 to 116,121 cells), which is most of the growth from
260,987 cells (runs/003).

Stage times: synthesis about 28 minutes, floorplan about 5, global placement
about 20 at 8 threads.

The -50 ps mark after placement is not met, and detailed placement was not
run on this netlist.
