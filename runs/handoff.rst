Hand-off views and release checks
=================================

``make views`` writes the views that chip integration receives into
``build/views/``, and ``make check-views`` compares the top's Liberty with
the routed top's own timing. Both run as the last part of ``make signoff``.
The integration notes (Roach-TSC integration notes, Views) say what each
view holds and which rest on the typical-only SRAM model.

Views of run make-signoff-8
---------------------------

The part took 278 s on 4 threads. Every Liberty view was written in an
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
