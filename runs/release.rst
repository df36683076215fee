Roach-TSC releases
==================

Rebuilding releases 1.0 and 1.1
-------------------------------

Release 1.0 is commit cf28fd4 and release 1.1 commit 24617bc. Each builds
from a clean clone of its commit with ``make signoff``, which in those
commits builds and signs off the levels of that release. From later
commits, ``make signoff-release-1-1`` runs the same parts as release 1.1's
``make signoff`` did (release 1.0's tile and top, and release 1.1's changed
top, each with its sign-off, netlist simulations, layout checks and views),
and ``make release-check`` compares the rebuilt layouts (database, GDS and
DEF of the tile, release 1.0's top and release 1.1's changed top) with the
SHA-256 figures of make-signoff-11 in ``runs/release_hashes.sha256``. The
phase step ECO starts from release 1.1's changed top, so release 1.1.1's
``make signoff`` runs the same comparison before the ECO and stops there
when a layout differs.

Release 1.1.1
-------------

Release 1.1.1 of Roach-TSC is commit b24212d: release 1.0's tile, and the
mended top, which is release 1.1's changed top with change 3 (the
correlator phase step) made as an ECO. Run make-signoff-13 built it on
2026-12-28 in a clone of that commit placed beside the shared lock. Its
build folder began empty, and ``make tile``, ``make top`` and ``make
lane-hold`` first built releases 1.0 and 1.1 in it at commit caf6749 (6,567
and 2,374 s), whose stage inputs equal b24212d's. ``make signoff
SIGNOFF_RECORD=--record`` at b24212d then found those stages up to date by
their content stamps and ran the rest in 4,827 s, and every part passed:

========================  =======  ==========================================================
Part                      Time, s  Result
========================  =======  ==========================================================
tile, release check       1        up to date, tile ODB, GDS and DEF equal their hashes
tile-signoff              308      SIGNOFF PASS, 28 checks, lock compared
top, lane-hold            5        up to date
release-check             0        all nine released layouts equal their hashes
phase-step-synth          29       the four step registers added, nothing removed
phase-step                1,804    ECO of 12 cells, 0 routing violations, GDS, pictures
phase-step-sim-checks     473      scan shift through 20 chains, four-state reset, latency 12
phase-step-signoff        2,353    SIGNOFF PASS, 30 checks, lock compared
phase-step-views          265      views written, 17 arcs within 5 ps
phase-step-layout-checks  327      flat timing, clock, SLVT, outline, banks, IR
========================  =======  ==========================================================

The last two ran side by side after the sign-off, which ran beside the
netlist simulations.

Release bars
~~~~~~~~~~~~

``signoff run signoff/roach_tsc_phase_step.toml --release`` on make-signoff-13's
mended top and its records gave SIGNOFF PASS with 31 checks (record 21 of 21,
levels, goals, drc and mutants among them). No row of ``signoff/pending``
names release 1.1.1's configuration.

Release 1.1
-----------

Release 1.1 of Roach-TSC is commit 24617bc: release 1.0's tile and top,
rebuilt byte for byte, and the changed top, which is release 1.0's top with
change 1 (the lane hold) made as an ECO. Run make-signoff-11 built it with
``make signoff SIGNOFF_RECORD=--record`` on a clean clone of that commit
placed beside the shared lock, so that sign-off compared the lock, with an
empty build folder, on 2026-12-27, in 15,526 s, and every part passed:

======================  ========  ==============================================
Part                    Time      Result
======================  ========  ==============================================
tile                    1,870 s   synthesis to GDS, LEF and Liberty at SS, TT,
                                  FF
tile sign-off           383 s     SIGNOFF PASS, 27 checks (lock among them)
top                     4,918 s   synthesis to GDS (detailed route 3,383 s)
lane hold ECO           2,146 s   the patched copy of the sources, its
                                  synthesis and patch logic, the ECO on the
                                  top (detailed route 1,788 s), GDS and
                                  pictures
netlist sims            587 s     release 1.0's top: scan shift through all 21
                                  chains, four-state reset, latency per lane:
                                  pass
top sign-off            2,377 s   release 1.0's top: SIGNOFF PASS, 29 checks
                                  (lock among them)
changed netlist sims    496 s     the changed top: the same three, chain 17
                                  1,173 flops: pass
changed top sign-off    2,605 s   SIGNOFF PASS, 30 checks (lock, frozen and
                                  goals among them)
layout checks           429 s     release 1.0's top: SLVT, outline, bank
                                  slices, summed IR, clock, flat timing: pass
changed layout checks   459 s     the same on the changed top: pass
views                   350 s     every view of both levels; the top's
                                  Liberty within 4.5 ps of its routed
                                  timing on 17 arcs: pass
changed views           372 s     the changed top's views; its Liberty within
                                  4.5 ps on the same 17 arcs: pass
======================  ========  ==============================================

The parts ran one after another, save that each sign-off ran beside its
level's netlist simulations (and the tile's beside the top's build). The
figures stand in the README's table and in ``runs/signoff.csv``, which the
run's ``--record`` wrote; release 1.0's rows in it did not change, and the
changed top's (``roach_tsc-lane-hold``) are new. ``signoff/pending`` is
empty.

Byte for byte
~~~~~~~~~~~~~

SHA-256 of the run's layouts, first 16 hexadecimal digits:

===============================  ================  =============================
File                             make-signoff-11   Equal to
===============================  ================  =============================
tile ``6_final.gds``             2dca18abf7e6654b  make-signoff-9 and -10
top ``6_final.gds``              236a7733dd2d0853  make-signoff-9 and -10
top ``6_final.def``              3d6b20d034059419  make-signoff-9 and -10
changed top ``6_final.gds``      abe88b1c8d2b979a  make-signoff-10
changed top ``6_final.def``      7488c8bd15e507c0  make-signoff-10
changed top ``6_final.odb``      cca798acd8a12f3f  make-signoff-10
===============================  ================  =============================

The changed top's SPEF differs from make-signoff-10's only in its
``*DATE`` line. Release 1.0 therefore still builds from this checkout,
and the ECO is deterministic on 14 threads.

Release bars
~~~~~~~~~~~~

``signoff run signoff/roach_tsc_lane_hold.toml --release -j 14 --out
build/signoff/lane_hold_release`` on the run's changed top, alone on the
machine after the run, gave SIGNOFF PASS with 31 checks passed in
2,085 s, lock, frozen, goals and the record check among them (21 of 21
figures within 2% of ``runs/signoff.csv``)::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 217 s
  PASS  drc          3 of 3 items passed, 2082 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS roach_tsc-lane-hold: 31 passed; not applicable: antenna, rebuilt, faults

The whole log is ``runs/roach_tsc/lane_hold_release_summary.txt``; the
three sign-off runs of make-signoff-11 are ``signoff_summary.txt`` in
``runs/farrow_tile`` and ``runs/roach_tsc``, and
``runs/roach_tsc/lane_hold_signoff_summary.txt``. Sign-off's release bars
do not read the project's own scripts, which passed in the run above.

Two further DRC draws on the changed top, each with its own ``--out``:
``signoff run signoff/roach_tsc_lane_hold.toml --only drc --seed 2 -j 4``
and ``--seed 3``. They ran at nice 19 beside this run's tile and top parts,
on make-signoff-10's changed top GDS, whose SHA-256 equals this run's
(abe88b1c8d2b979a above), so they judge the released layout:

============  =======  ==========  =============  ========
Draw          Windows  Violations  Stock markers  Time
============  =======  ==========  =============  ========
default       372      0           137,768        2,568 s
``--seed 2``  372      0           137,133        3,606 s
``--seed 3``  372      0           136,524        3,601 s
============  =======  ==========  =============  ========

Each draw runs the deck on 372 of the die's 1,860 windows; the stock
markers lie in the 18 rules that stock blocks break too, which sign-off
does not judge. The draws may overlap, and the overlap was not counted.
The tile and release 1.0's top did not get a new
``--release`` run: their databases equal make-signoff-9's, on which it
passed (Release 1.0 below).

Release 1.0
-----------

Release 1.0 of Roach-TSC is commit cf28fd4. Run make-signoff-9 built it
with ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of that
commit, with an empty build folder, on 2026-12-26, in 8,728 s, and every
part passed:

=================  ========  ==================================================
Part               Time      Result
=================  ========  ==================================================
tile               1,697 s   synthesis to GDS, LEF and Liberty at SS, TT, FF
tile sign-off      302 s     SIGNOFF PASS, 26 checks
top                4,444 s   synthesis to GDS (detailed route 3,141 s)
netlist sims       459 s     scan shift through all 21 chains, four-state reset,
                             latency per lane: pass
top sign-off       2,026 s   SIGNOFF PASS, 28 checks
layout checks      308 s     SLVT, outline, bank slices, summed IR, clock, flat
                             timing: pass
views              253 s     every view of both levels; the top's Liberty within
                             4.5 ps of its routed timing on 17 arcs: pass
=================  ========  ==================================================

The figures stand in the README's table and in ``runs/signoff.csv``, which
the run's ``--record`` wrote. ``signoff/pending`` is empty.

Release bars
~~~~~~~~~~~~

On the same databases, each into its own ``--out`` folder:

* ``signoff run signoff/farrow_tile.toml --release -j 3``: SIGNOFF PASS,
  27 checks passed, the record check among them (14 of 14 figures).
* ``signoff run signoff/roach_tsc.toml --release -j 7``: SIGNOFF PASS,
  29 checks passed, the record check among them (21 of 21 figures), beside
  two further DRC draws (``--seed 2`` and ``--seed 3``, 0 violations each;
  Hand-off views and release checks, DRC on further windows).

The clone holds no shared lock, so ``lock`` reads N/A in these runs; CI
runs the lock check on the repository. Sign-off's release bars do not read
the project's own scripts, which passed in the run above.

Bank slice report
~~~~~~~~~~~~~~~~~

``make check-banks`` in the release run
(``build/layout_checks/banks/reports/slices.rpt``, generated by
``flow/farrow_tile/slices.py`` on the final tile)::

  Largest flop displacement from its slice after detailed placement, limit 1.5 um

  bank                flops   largest displacement um  worst flop
  window                 60                     0.000
  branch_partial        188                     0.000
  branch                 87                     0.000
  horner_1_partial      100                     0.000
  horner_1               70                     0.000
  horner_2_partial       82                     0.000
  horner_2               52                     0.000
  horner_3_partial       49                     0.000
  horner_3               19                     0.000
  output                 12                     0.000

Commits after the release
~~~~~~~~~~~~~~~~~~~~~~~~~

The commits after cf28fd4 change records, documents and the README, and
one script out of the build chain: ``flow/roach_tsc/corner_report.tcl``
(``make top-corner-report``) leaves ``test_mode`` free in its shift
sessions, so that they time the gated registers as sign-off does. No
stage of ``make signoff`` reads it, so a clean ``make signoff`` on a later
commit builds the same databases.

Open weaknesses are listed in the integration notes (Roach-TSC integration
notes, Known weaknesses).
