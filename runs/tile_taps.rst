Tile size and TAPS
==================

The tile was synthesized with the flow's settings (``make tile-synth``: no
full-adder map, ``synth -noabc`` followed by ABC's delay script at 889 ps, LVT
cells, flops only with a scan twin) for each allowed number of taps, and
placed for 4 and 5 taps (``make tile-place``).

=====  =============  ===========  ============  ==================  =========
TAPS   Cells at       Area (um2)   Placed cells  Worst setup slack   Hold
       synthesis                                 at SS (ps)          (ps)
=====  =============  ===========  ============  ==================  =========
3      15,187         1,830        not placed
4      18,347         2,217        18,511        +2.9                -11.2
5      23,529         2,782        25,199        +0.4                -11.1
=====  =============  ===========  ============  ==================  =========

Five taps come nearest the planned 25,000 tile cells and meet setup after
placement, so ``TAPS`` is 5. With 4 taps the worst path was the ``rst_n``
input into ``horner_2_value`` through the reset fanout tree, inside its 400 ps
budget. With 5 taps the worst path between registers is the stage-2 Booth
array and compression tree into ``branch_partial_sum[61]`` (+0.4 ps), so that
stage has no margin left for the clock tree.

The hold misses at both sizes are on ``scan_in`` into the first flop of the
chain, whose minimum input delay is 0. No hold repair has been run yet.

The 1.5 um displacement limit holds with 0.0 um in every bank, because the
bank flops are placed FIRM by the slice script before global placement and
detailed placement does not move them. The report therefore shows only that
no flop left its slice, and not how far a free placement would have pulled
them.
