Top placement, clock tree and routing
=====================================

This run took the top from synthesis to GDS with ``make top`` on the routed
tile's views (``build/farrow_tile``), on 4 threads and 10 for detailed
routing. Times are in ps at SS.

Placement
---------

Before global placement the flow gives every tile its own copy of each
register that drives its reset, configuration bus or swap (288 drivers,
255 of them copies) and places them above each column after global
placement. Without the copies, ``cfg_write[15]`` crossed 450 um from the
west band with 295 ps of wire on one net and missed setup by 54.5 ps after
the clock tree.

The chains were stitched by location: 1,157, 1,157 and 1,158 dac_clk flops
on chains 16 to 18 and 94 fab_clk flops on chain 19. With ideal clocks the
placed top was at -95.9 ps, all of it on the copies' inputs
(``tile_driver_cfg_data_5__186/D``), whose 16 loads now span the array::

  tile_driver_cfg_data_5__186/D  required 831.42  arrival 927.29  slack -95.87
  tile_driver_cfg_data_4__171/D  max slew 320.00  704.18          -384.18

Clock tree
----------

The tree (``flow/roach_tsc/cts.tcl``, recorded in the top clock tree
runs) reached the tile clock pins at 398.2 to 399.5 ps, the tiles'
registers at 551.6 ps and the top's registers at a mean of 555.2 ps, with
the 242 register groups between 524.0 and 601.0 ps. At FF the top's
registers came 16.5 ps before the tiles'. Hold repair inserted 4,767
buffers, and setup repair ended at -86.1 ps on the same copy inputs.

Global routing
--------------

Global routing had no overflow on any layer (M2 7%, M3 8%, M4 6%, M5 4%,
M6 2%, M7 3% used, 475 mm of wire). Timed on the global routes the top
read -1,020 ps, on two faults that placement had left:

* ``scan_en`` reaches ``lane[15].tile/scan_en`` through 33 buffers in
  series, 4,670 ps against the 3,556 ps bound. Timing-driven global
  placement left its own buffers on the net, and the fanout trees were then
  built on the pieces, so they chain. The tile's placement removes those
  buffers before building its trees; the top's does not yet.
* The copies' data inputs run through ten buffers across the array.

Setup repair on the global routes ran for more than ten minutes without
finishing an iteration, so the flow repairs only slew and load there.
