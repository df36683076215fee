Hand-off views and release checks
=================================

``make views`` writes the views that chip integration receives into
``build/views/``, and ``make check-views`` compares the top's Liberty with
the routed top's own timing. Both run as the last part of ``make signoff``.
The integration notes (Roach-TSC integration notes, Views) say what each
view holds and which rest on the typical-only SRAM model.

Views of run make-signoff-9
---------------------------

The part took 253 s on 4 threads (278 s in make-signoff-8, with the same
differences on every arc). Every Liberty view was written in an
``openroad`` session with one corner loaded (8 to 9 s each), the SPEF read
before the SDC, the port drivers left out and the output loads set to 0 with
the SPEF read again. The tile's views are written the same way since commit
34ac559: before it, the model added the SDC's 3 fF to its own load table, so
``sample_out`` read 4.4 to 5 ps late at SS.

The comparison times the routed top as the view is written, without port
drivers and without the SDC's derates, which ``write_timing_model`` leaves
out. View minus routed, in ps:

==================  ===============  ==========  ==========
Port                Arc              SS          FF
==================  ===============  ==========  ==========
``sample_data[0]``  setup, hold      0.0, 0.0    0.0, 0.0
``obs_data[0]``     setup, hold      0.0, 0.0    0.0, 0.0
``ahb_haddr[0]``    setup, hold      0.0, 0.0    0.0, 0.0
``dac_data[0]``     clock to output  -1.2        -0.7
``dac_data[191]``   clock to output  -1.3        -0.8
``ahb_hrdata[0]``   clock to output  -4.5        -2.4
``ahb_hreadyout``   clock to output  -1.2        -0.7
==================  ===============  ==========  ==========

All 17 arcs lie within the 5 ps allowed at both corners. The column ``with
OCV`` of the check's output gives the routed figure with the derates, which
are 33 to 38 ps worse on the ``dac_clk`` inputs at SS. Given the FF view
against the SS timing (``VIEWS_COMPARE_LIBERTY``, on run exp-clock3's
layout), the check failed on all 17 arcs, by 10 to 246 ps.

DRC on further windows
----------------------

Sign-off's DRC runs the kit's deck on a fifth of the top's windows, drawn
by a seed. On the release top (run make-signoff-9), ``signoff run
signoff/roach_tsc.toml --only drc --seed N -j 4`` ran twice more, each into
its own ``--out`` folder, side by side with each other and with the top's
``--release`` run:

=============================  =======  ==========  ==============  ========
Run                            Windows  Violations  Stock markers   Time
=============================  =======  ==========  ==============  ========
make-signoff-9 (default seed)  372      0           137,852         in the
                                                                    sign-off
                                                                    part
``--release`` (default seed)   372      0           137,852         2,933 s
``--seed 2``                   372      0           137,196         3,633 s
``--seed 3``                   372      0           136,447         3,632 s
=============================  =======  ==========  ==============  ========

The draws may overlap, so the three distinct draws checked at most 1,116
of the 1,860 windows; the overlap was not counted. The stock markers lie
in the 18 rules that a stock block breaks too, which sign-off does not
judge. The same seeds on make-signoff-8's top, which differs from the
release top only by 19 clock buffers swapped to their SLVT twins, gave the
same marker counts (137,852, 137,196 and 136,447) and 0 violations.

Release bars
------------

``signoff run signoff/farrow_tile.toml --release -j 3`` on make-signoff-9's
tile gave SIGNOFF PASS with 27 checks passed, its record check among them
(14 of 14 figures within 2% of ``runs/signoff.csv``). ``signoff run
signoff/roach_tsc.toml --release -j 7`` on make-signoff-9's top gave
SIGNOFF PASS with 29 checks passed, its record check among them (21 of 21
figures), in 48 minutes beside the two DRC draws (the clone holds no
shared lock, so ``lock`` read N/A). Sign-off's release bars do not read the
project's own scripts, which all passed in make-signoff-9. Release 1.0 is
commit cf28fd4 (``runs/release.rst``).
