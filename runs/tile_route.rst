Tile clock tree, routing and sign-off
=====================================

These runs took the Farrow tile from placement to GDS with ``make tile``
(``flow/farrow_tile/cts.tcl``, ``route.tcl``, ``eco.tcl``, ``final.tcl``),
on 8 threads. Times are in ps at SS unless stated.

Reset and scan enable trees
---------------------------

The first clock tree run ended at -20.9 ps. Its worst path ran from
``scan_en`` through two hold buffers and ten buffers that timing-driven
placement and repair had strung together::

  scan_en (in)                        590.6
  hold4978/Y (BUFx2_ASAP7_75t_L)      613.5
  ...                                 (ten buffers)
  coefficient_branch[0].tap[4].shadow[4]$_DFF_P_/SE   982.3
  slack (VIOLATED)                    -20.9

The placement script now removes those buffers after global placement and
drives every input with more than 32 loads through a tree built by
location. ``scan_en`` reaches its 1,238 flops in 3 levels and ``rst_n`` its
286 loads in 2. After the clock tree the tile was at -0.9 ps with hold met,
and the clock reached its registers between 144 and 204 ps.

Routing
-------

Global routing had no overflow (M2 45%, M3 53%, M4 12%, M5 8% used). Repair
after global routing took the tile to -4.5 ps. The incremental global route
that followed the repair stopped on congestion (GRT-0116), so the script
routes globally again from scratch, which passed. Detailed routing ended
with 0 violations after 20 minutes on 8 threads. The first detailed
routes failed on two flow faults, both fixed: a deprecated layer option
(DRT-0509) and filler placement without SLVT fillers (DPL-0050).

==================  ===========  ===========  ==========
Stage               Setup WNS    Hold (SS)    Hold (FF)
==================  ===========  ===========  ==========
placement           -0.5         -11.1        -10.2
clock tree          -0.9         +28.7        +10.0
global route        -4.5         +30.6        +9.7
routed, extracted   +13.5        +30.5        +8.7
==================  ===========  ===========  ==========

The tile's registers sit 152.5 ps (SS) and 92.8 ps (FF) behind its clock
pin, as the timing views record.

Sign-off
--------

The first full ``signoff run`` on the routed tile failed two checks.
``electrical`` found 19 ports wired straight to logic (``scan_out``,
``cfg_address[0]`` and others), and ``record`` found no row in the record of
figures. An ECO stage (``flow/farrow_tile/eco.tcl``) now puts a buffer at
every port that lacks its own on the routed database and routes the
changed nets again. Every other check passed, DRC and LVS included.
