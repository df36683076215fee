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

Times in a fresh report session after the tree (``runs/roach_tsc/cts_summary.txt``,
clock wires estimated on M5, placement parasitics)::

  corner   setup WNS    setup TNS   hold WNS     hold TNS
  SS           -24.6        -45.5       10.5          0.0
  FF           231.5          0.0      -70.6     -12396.5

The tree session itself, with clock wires estimated on M6, ended setup
repair at -86.1 ps and left FF hold to be read again; the two estimates
differ by as much as their misses, so the top's slack is not known until it
is extracted.

Detailed routing
----------------

Detailed routing ran on 10 threads. Its first pass ended with 16,074
violations, after about an hour, and the pass ended while later passes
were still running, so the top has no routed database yet. The placement
picture (``runs/roach_tsc/roach_tsc_place.png``) shows why the router is
slow there: the top's own logic is packed between the two SRAM columns of
the west band, where the hold buffers land too.

Next fixes
----------

* Remove the placement buffers before building the top's fanout trees,
  as the tile does, so that ``scan_en`` gets a tree of a few levels.
* Move the per-tile copies' data path into a pipelined or broadcast tree
  with room on both sides, or place the copies nearer the sequencer.
* Spread the west band's logic (a lower placement density there) before
  detailed routing, and judge it at global routing with the congestion
  map.

Partial sign-off after the tree
-------------------------------

With detailed routing unfinished, ``signoff run`` was run on the top's
database after its clock tree (``-D stage=6_cts``, out folder
``build/signoff/partial_top``) for the checks that need no routes:

=========  =============================================================
Check      Result
=========  =============================================================
lock       PASS
size       PASS (2 of 2)
placement  PASS (4 of 4)
macros     PASS (11 of 11)
grid       PASS (7 of 7), both supplies in one piece from the bumps
levels     PASS, the tile's own run passed on the same GDS and RTL
structure  could not run: the written netlist declared a wire and a cell
           named ``tile_driver_cfg_address_0__31``
crossings  could not run, same cause
=========  =============================================================

The clash came from the per-tile copies, whose inverter nets took their
register's name; the placement script now names them apart. On a scratch
copy of the database with those 255 nets renamed (``-D
stage=6_cts_renamed``), structure passed 7 of 7 and crossings 9 of 9. The
timing checks (sdc, constrained, exceptions) stop without routed nets to
extract, so they wait for the routed top.

Second placement: placement buffers removed
-------------------------------------------

The top's placement script now removes the buffers of timing-driven
placement before the chains are stitched and the fanout trees built, as the
tile's does, and names the copies' inverter nets apart. ``make top-cts`` was
run again from synthesis, and the new tree database was routed globally in
a scratch session to judge it (detailed routing was not started).

==============================  ===============  ===============
Figure                          First placement  Second placement
==============================  ===============  ===============
placed setup WNS, ideal clocks  -95.9            +2.8
cells after placement           19,424           19,072
hold buffers after the tree     4,767            4,660
setup WNS after the tree        -24.6            -12.8
hold WNS at FF after the tree   -70.6            -72.0
worst slack on global routes    -1,020           -349.6
scan_en to the tiles            -1,282           met
==============================  ===============  ===============

The worst paths on the global routes are now the output register's inputs
(``dac_data[76]$_SDFF_PN0_/D``, -349.6 ps), the reset copies' inputs
(``tile_driver_rst_n_15/D``, -339.2 ps), a copy of the configuration clock
gate's enable (-294.3 ps) and the capture unit's difference register
(-289.3 ps). The tree itself is unchanged: tile clock pins at 398.2 to
399.5 ps, tiles' registers at 551.6 ps and the top's at 555.5 ps at SS.
Estimates on global routes read 0.3 to 0.7 ns worse than placement
estimates on these long nets, so the next pass routes this database in
detail and reads the extracted slack before it repairs.
