Global placement at 8 banks
===========================

Run: the flow part of ``make ci`` from a fresh clone of commit 246129e, with
12 threads: synthesis, floorplan and global placement of the 8-bank netlist.
The run then stopped at the flow's own bad-input tests, because
``tests/flow/run`` had not been committed yet at that commit; it was committed
later the same day, and the next run goes past it.

From the logs::

    260987  6.7E+04 cells
    Chip area for module '\fru': 67032.979140
    scan: 55452 flops swapped to SDFH
    floorplan: 71588 um2 of cells and macros in a core of 463.4 x 309.0 um
    global_place: 17 macros legal
    global_place: check_setup clean
    Design area 72091 um^2 50% utilization.
    global_place: worst setup slack -1327.1 ps

Total negative slack -10,961 ns. Nothing was repaired at this stage, and
placement was driven by wirelength alone. The picture in the README is this
database (``scripts/layout_picture.py``): the eight banks in two rows on the
north and south edges with their channels between the pairs, the context
memories in the west corners, the level memories and link memory on the east
edge, and the logic in the middle band.

Stage times at 12 threads: synthesis about 17 minutes, floorplan about 4,
global placement about 8.
