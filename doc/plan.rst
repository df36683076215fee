Roach-TSC specification
=======================

Roach-TSC corrects the timing skew between the sixteen sub-DACs of one output
channel of an interleaved 18 GS/s DAC. Every compute cycle it takes sixteen
12-bit samples, delays each lane by its own fraction of a sample in a cubic
Farrow filter, and passes sixteen 12-bit samples to the DAC retiming flops. A
calibration loop beside the datapath captures the waveform that was sent and
the waveform that the observation ADC saw, correlates the error with the
reference slope for each sub-DAC, and moves each lane's delay word by
sign-sign LMS.

The block is built on ASAP7 and closes at 1.125 GHz (889 ps) at the SS corner
(0.63 V, 100 C). This document is the reference for the model, the RTL and the
testbenches. The ports and registers are specified in the interface
description (Roach-TSC interface).

Levels
------

The design has two levels. The tile is hardened once and placed sixteen times,
and the top holds everything else.

============  ===========  =========  ======================================
Level         Module       Instances  Contents
============  ===========  =========  ======================================
tile          farrow_tile  16         one cubic Farrow filter, one lane
top           roach_tsc    1          sample and output registers,
                                      calibration, register file, 8 SRAMs
============  ===========  =========  ======================================

The number of taps per branch FIR is ``TAPS``. It is defined once, in the
package ``tsc_pkg``, and read by the tile, by ``sample_distribution`` and by
the model. The top instantiates the tile without a parameter override.
``TAPS`` can be 3, 4 or 5. The value in force is given in the section on size.

Number formats
--------------

Every quantity is two's complement. A value is written as its integer, and its
meaning follows from the scale in the table.

===============  =====  ========  ===========================================
Quantity         Bits   Scale     Note
===============  =====  ========  ===========================================
sample x, y      12     2^-11     full scale is [-1, 1)
coefficient h    10     2^-8      range [-2, 2)
delay word d     10     2^-10     mu = d / 1024, range [-0.5, 0.5)
branch sum s     24     2^-19     cannot overflow for TAPS up to 5
branch output b  18     2^-13     b = floor(s / 64)
Horner value v   19     2^-13     cannot overflow, because abs(mu) <= 0.5
observation f    16     2^-15     one observation ADC sample
reference r      13     2^-12     twice the sample scale
===============  =====  ========  ===========================================

Tile arithmetic
---------------

Tile k produces output sample n = 16m + k of word m. Its window holds ``TAPS``
input samples, where tap i is x(n - i). When k - i is negative, the sample is
lane 16 + k - i of the previous word. The top forms every window, so all
sixteen tiles are identical.

Each output is computed as follows, where floor rounds toward minus infinity
(an arithmetic right shift).

#. Branch j (j = 0 to 3): s_j = sum over i of h[j][i] * x(n - i), and
   b_j = floor(s_j / 64).
#. Horner evaluation: v3 = b3, then v_j = floor(v_(j+1) * d / 1024) + b_j for
   j = 2, 1 and 0.
#. Output: y = v0 / 4, rounded to the nearest integer with ties to even, then
   saturated to [-2048, 2047].

With mu = d / 1024, the output approximates x(n - c - mu), where c is the
centre tap defined below. A positive delay word therefore delays the lane's
output, and a negative one advances it.

Nominal coefficients
~~~~~~~~~~~~~~~~~~~~

The centre tap is c = floor((TAPS - 1) / 2), which is 1 for 3 and 4 taps and 2
for 5 taps. The nominal set is the Lagrange interpolator on the taps around c,
with each coefficient of the polynomial in mu rounded to the nearest multiple
of 1/256 (ties away from zero). For 4 taps it uses taps 0 to 3, for 5 taps taps
1 to 4 (tap 0 is then zero), and for 3 taps the quadratic on taps 0 to 2
(branch 3 is then zero). In each set h[0][c] = 256 and every other h[0][i] is
zero, so a delay word of 0 returns x(n - c) exactly. The sets are tabulated in
``tsc_pkg`` and are the reset value of every coefficient register.

=====  =====================  =========================  ===================  =====================
TAPS   h[0][*]                h[1][*]                    h[2][*]              h[3][*]
=====  =====================  =========================  ===================  =====================
3      0 256 0                -128 0 128                 128 -256 128         0 0 0
4      0 256 0 0              -85 -128 256 -43           128 -256 128 0       -43 128 -128 43
5      0 0 256 0 0            0 -85 -128 256 -43         0 128 -256 128 0     0 -43 128 -128 43
=====  =====================  =========================  ===================  =====================

Software can load any other set, for example one that also equalizes the
sub-DAC's response.

Tile pipeline
-------------

The tile has ten register banks. Every multiplier is a radix-4 Booth array on
its 10-bit operand (h in the branches, d in the Horner steps), with the
compression tree in one stage and the carry-propagate adder in the next. The
four branches share no partial products.

=====  ==============  ====================================================
Stage  Bank            Contents
=====  ==============  ====================================================
1      window          TAPS x 12 input bits
2      branch_partial  each branch's compressed sum as a carry-save pair
3      branch          b0 to b3
4      horner_1        carry-save sum of v3 * d and b2, with b1, b0
5      horner_1        v2, with b1, b0
6      horner_2        carry-save sum of v2 * d and b1, with b0
7      horner_2        v1, with b0
8      horner_3        carry-save sum of v1 * d and b0
9      horner_3        v0
10     output          y
=====  ==============  ====================================================

A sample that is on ``sample_in`` at rising edge E is loaded into the window
bank at E and appears on ``sample_out`` after edge E + 9, so the tile's latency
is ten cycles. The delay word (or its Booth digits) is carried down the
pipeline beside the sample from stage 2 on, so every output is computed with
exactly one coefficient set and one delay word.

Every bank loads only at an edge at which ``run`` is high, so with ``run`` low
the whole pipeline holds its contents and ``sample_out`` holds its value. The
banks are clock gated on ``run``.

Tile configuration
~~~~~~~~~~~~~~~~~~

Every coefficient and the delay word have a shadow and an active register.
At a rising edge at which ``cfg_write`` is high, ``cfg_data`` is written to the
shadow register that ``cfg_address`` selects.

====================  ===========================================
cfg_address           Shadow register
====================  ===========================================
8j + i, for i < TAPS  coefficient h[j][i] (j = 0 to 3)
31                    delay word d
any other             none, the write is ignored
====================  ===========================================

At a rising edge at which ``cfg_swap`` is high, every active register takes
the value of its shadow. When ``cfg_write`` and ``cfg_swap`` are high at the
same edge, the swap copies the shadow value from before the write, and the
written value becomes active at the next swap.

The first sample computed with the new set is the one that is in the window
bank after the swap edge. While ``run`` is high, this is the sample loaded at
the swap edge. While ``run`` is low, it is the sample that the window bank
holds. Every earlier sample uses the old set for both the coefficients and the
delay word. Because the top drives one
``cfg_swap`` to all tiles, a swap changes every lane at the same output word.

Tile reset
~~~~~~~~~~

``rst_n`` is a synchronous, active-low reset. At an edge at which it is low,
every shadow and active coefficient register takes its nominal value, both
delay registers take 0, and every pipeline bank is cleared. The clock gates
are open while ``rst_n`` is low, so a single edge clears the tile, and
``sample_out`` is 0 from then until the first computed sample leaves the
pipeline. ``cfg_write``, ``cfg_swap`` and ``run`` are ignored while ``rst_n``
is low.

Top datapath
------------

A sample crosses two register banks of the top and ten of the tile.

#. ``sample_distribution`` registers ``sample_data`` at every edge at which
   ``run`` is high. A word whose ``sample_valid`` is low is registered as
   zero. The same edge moves the last ``TAPS - 1`` lanes of the old word into
   the previous-word register, and the window of each tile is formed from
   these two registers without further logic.
#. The sixteen tiles compute their lanes.
#. ``output_register`` registers the sixteen tile outputs onto ``dac_data``.

A word on ``sample_data`` at rising edge E is on ``dac_data`` from edge E + 11
until edge E + 12, on every lane. In the plan's terms, a word sampled at the
end of cycle t is on ``dac_data`` during cycle t + 12, which leaves 5 cycles
below the cap of 17. Lane k of ``sample_data`` and ``dac_data`` occupies bits
[12k+11:12k], and lane 0 is the earliest sample of the word. A stage added
during timing closure must be added to every lane.

``run`` is bit 0 of the CTRL register (Roach-TSC interface) and is 1 after
reset. While it is 0 the sample register, every tile's pipeline and the output
register hold their contents, so ``dac_data`` is frozen. The calibration logic
keeps counting samples while ``run`` is 0, so you must not capture while the
datapath is stopped.

Sample numbering
~~~~~~~~~~~~~~~~

The calibration logic numbers the input samples and the observation samples
from the end of the compute reset, and both counts continue without a break
until the next compute reset.

* Edge R is the first rising edge of ``dac_clk`` at which ``dac_rst_n`` is
  sampled high. The word registered from ``sample_data`` at edge R + 2 is word
  0, and the word at edge R + 2 + m is word m, whether or not
  ``sample_valid`` was high. Input sample n is lane n mod 16 of word
  floor(n / 16), and its filtered version is output sample n.
* Observation samples are numbered j = 0, 1, 2 and so on in the order in which
  they arrive, starting with slot 0 of the first word that is registered with
  ``obs_valid`` high at or after edge R + 2. Slot s of ``obs_data`` occupies
  bits [16s+15:16s], and slot 0 is the earliest sample of the word.

Both counts are kept modulo 2^32, and every relation below holds modulo 2^32.

Calibration
-----------

The observation ADC samples the DAC output once every A DAC samples, where A
is odd. Observation sample j therefore shows output sample n = n0 + A * j. The
offset n0 is set by software and covers the whole loop latency in samples
(datapath, analog path and observation path). Software finds it once, for
example by sending a pulse and reading back the two captures.

A capture keeps every K-th observation sample, with K odd. Because A * K is
odd, successive kept samples step through all sixteen sub-DAC phases, and the
phase of a kept sample is n mod 16. A and K are each odd and between 5 and 255,
so A * K is larger than 16 and at most one sample of each input word and of
each observation word is kept. A capture stops after 4,096 pairs, which is
exactly 256 pairs of each phase.

Reference
~~~~~~~~~

The filter's window is causal. With the nominal coefficients and d = 0, the
output sample n equals the input sample n - c exactly, where c is the centre
tap. The reference that belongs to output sample n is therefore taken around
input sample q = n - c, for every value of ``TAPS``.

* The reference value is r = 2 * x(q), 13 bits at twice the sample scale.
* The slope sign is the sign of x(q + 1) - x(q - 1), which is +1, 0 or -1.

Capture
~~~~~~~

A capture starts when software writes the capture bit of CMD and the engine is
idle. At the start the capture unit selects the first observation index
j_first and the matching output sample n_first = n0 + A * j_first.

* j_first is j_start + 32 + 64t. Here j_start is the number of observation
  samples in the words registered before the start edge S, and t is the
  smallest non-negative integer for which input sample n_first - c - 1
  belongs to a word registered at edge S + 24 or later. The selection ends
  within 21 edges of S, and j_first is then readable in the CAP_FIRST_J
  register, which holds its old value until then. The margin of 24 words
  leaves time for the multiplication, so the capture unit needs no history of
  past words.
* Kept pair k (k = 0 to 4095) is observation sample j_first + K * k, which
  shows output sample n_k = n_first + A * K * k. Its reference is taken around
  input sample q_k = n_k - c, and its phase is n_k mod 16.
* The observation side ignores every sample before j_first, so a word that was
  already in flight at the start never enters the capture.

Each kept sample occupies a 16-bit slot, and four slots fill a 64-bit word.
Pair k goes to slot k mod 4 of word w = floor(k / 4). Word w of the reference
set is row w mod 256 of memory floor(w / 256), and word w of the observation
set is the same row of memory 4 + floor(w / 256).

===========  =========  ==================================================
Set          Bits       Slot contents
===========  =========  ==================================================
reference    [12:0]     r, two's complement
reference    [13]       0
reference    [15:14]    slope sign: 00 for 0, 01 for +1, 11 for -1
observation  [15:0]     the observation sample f as received
===========  =========  ==================================================

The reference side finishes long before the observation side, because the
observation of a sample arrives a loop latency after the sample was sent. The
capture ends when both sides have written 1,024 words. If the observation
stream stops, the capture does not end, and you must stop it with the stop bit
of CMD.

Correlation pass
~~~~~~~~~~~~~~~~

A pass clears the sixteen accumulators and then reads word w of both sets in
the same cycle, for w = 0 to 1023 in order. For each of the four pairs of a
word it forms the error e = f - 8 * r and adds sign(e) times the stored slope
sign to the accumulator of the pair's phase. The four phases of one word are
always distinct. After the pass, accumulator p holds a value between -256 and
256. The number of cycles from the first to the last memory read of the pass,
both included, is readable in PASS_CYCLES and is 1,024.

LMS update
~~~~~~~~~~

If lane k is late, its observed samples lag the reference, so e has the
opposite sign of the slope and accumulator k is negative. The update therefore
moves each delay word in the direction of the sign of its accumulator.

* If acc[k] > LMS_THRESH, d_k becomes d_k + LMS_STEP.
* If acc[k] < -LMS_THRESH, d_k becomes d_k - LMS_STEP.
* Otherwise d_k is unchanged.
* The result is clamped to [-512, 511].

The update starts from the delay values held in the DELAY registers, which
are the values last written to the tiles' delay shadows. The configuration
sequencer then writes all sixteen delay shadows and issues one swap, so every
lane changes at the same output word. A lane with analog skew tau (in samples,
positive when late) settles where d / 1024 is near -tau and then toggles by one
step around it. A lane with no skew and an exact filter gives e = 0 on every
pair and stays at d = 0. A common fractional delay of the analog path must
stay well inside half a sample, because it shifts every lane's target by the
same amount.

The sequencer's address and data lines to the tiles are valid only in a cycle
with a write strobe. They may change in other cycles, for instance on a
refused write, which the tiles ignore because no strobe comes with it.

Loop
~~~~

Software can run each step alone (capture, pass, update) or set the loop bit
of CTRL, which repeats capture, pass and update until the bit is cleared.
Clearing it lets the current iteration finish with its update. The stop bit
of CMD ends the current step at once and leaves the engine idle.

While the loop bit is set, writes to a delay word or a coefficient are refused
with ERROR, because every swap activates all shadows. Shadows written before
the loop starts become active at the next swap, whoever issues it.

Memories and ownership
----------------------

Eight fakeram_256x64 macros sit behind ``capture_memory``. Each has one port,
an 8-bit address, 64 data bits, a write enable and a chip enable, and a read
returns the word one cycle after the address. Address, control and write data
reach each macro from registers placed at its pins, and read data is
registered at its pins.

At any time one unit owns the memories.

=================  ==================  ====================================
Engine state       Owner               Register-file access to a memory
=================  ==================  ====================================
idle               register file       performed
capture            capture_unit        refused with ERROR
pass               correlator          refused with ERROR
update             none                refused with ERROR
=================  ==================  ====================================

The compute side decides ownership in the cycle in which it performs the
access, so an access that arrives in the same cycle as a capture start is
refused.

Clocks, resets and modes
------------------------

==========  ==========  ===========  ========================================
Clock       Port        Period       Clocks
==========  ==========  ===========  ========================================
dac_clk     dac_clk     889 ps       tiles, sample and output registers,
                                     capture, correlator, LMS, configuration
                                     sequencer, SRAMs, compute half of the
                                     register crossing
fab_clk     fab_clk     4.0 ns       AHB-Lite slave and the fabric half of
                                     the register crossing
==========  ==========  ===========  ========================================

The clocks are asynchronous. In shift mode both run at 10 ns, and ``scan_en``
and ``test_mode`` are held at 1.

Every flop takes its domain's reset synchronously, because no ASAP7 scan flop
has a reset pin. Every clock gate is open while its domain's synchronized
reset is asserted, so a flop behind a closed gate still takes its reset value.

* ``dac_rst_n`` is asynchronous at the pin and passes a two-flop reset
  synchronizer in ``dac_clk``. It also reaches ``fab_clk`` through a
  two-flop synchronizer, so that the AHB slave knows when the compute domain
  is in reset.
* ``ahb_hresetn`` is the AHB HRESETn. The bus releases it on a ``fab_clk``
  edge, so the slave uses it directly as a synchronous reset. It reaches
  ``dac_clk`` through a two-flop synchronizer, which clears the compute half
  of the register crossing.

The address, write data, direction, read data and error registers of the
register crossing have no reset. They are loaded only for a new transfer,
through a data enable, so a reset of one domain can't change data that the
other domain is still sampling.

Size
----

``TAPS`` sets the size of the tile, because each branch FIR has one Booth
array for each tap. The tile was synthesized for each allowed value with the
settings that close timing (no full-adder map, the delay script of ABC at
889 ps, LVT cells, flops only with a scan twin). The value nearest the planned
25,000 tile cells was chosen, so ``TAPS`` is 5.

=====  ================  ===========  ==========================================
TAPS   Cells at          Area (um2)   Result
       synthesis
=====  ================  ===========  ==========================================
3      15,187            1,830        not placed
4      18,347            2,217        placed, worst setup slack +2.9 ps at SS
5      23,529            2,782        placed, 25,199 cells, worst setup slack
                                      +0.4 ps at SS
=====  ================  ===========  ==========================================

The counts come from the flow's synthesis stage (``make tile-synth``) and the
placed figures from ``make tile-place``. The top's own logic synthesizes to
17,168 cells in the flow (``make top-synth``), with the tiles and SRAMs as
black boxes, against the planned 14,000. Most of the difference is flops,
which take about three cells each with their reset and enable logic. The sign-off settings for the cell count (50,000 for the tile
and 28,000 for the top's own cells) are twice the planned sizes, and the
size check allows 1.5 times the setting.

Tile floorplan
--------------

The tile is a rectangle of about 1:2. With 2,873 um2 of cells after the scan
swap and a starting utilization of 58%, the core is 50.0 x 99.9 um inside a
die of 51.1 x 101.0 um. The data flows from north to south.

* The window bank sits at the north edge under the sample and configuration
  pins.
* The Booth arrays and compression trees of the four branch FIRs fill the
  upper part of the tile, with the coefficient registers beside the arrays
  that read them.
* The branch, Horner and output banks follow in that order toward the south
  edge, and ``sample_out`` leaves through the south edge.
* ``dac_clk`` enters in the middle of the west edge.

A flow script places every pipeline bank of the tile pipeline in bit-ordered
slices (bit 0 to the west) before global placement, and the rest of the logic
is placed around them. After detailed placement it reports, for every bank,
the largest displacement of a flop from its slice, which must be at most
1.5 um. The tile routes on M1 to M5 only. Its supplies are M1 and M2 rails
with M5 straps at a pitch of 5.4 um, and the straps are its power pins.

Top floorplan
-------------

The top's outline is about 2:1. Its starting utilization counts the tiles,
the SRAMs and the standard cells over the core, as the flow's own utilization
does. With sixteen tiles of 5,158 um2, eight SRAMs of 702 um2 and about
2,600 um2 of the top's own cells, 52% gives a core of about 174,000 um2. The
floorplan script derives it as 588.8 x 295.9 um inside a die of
597.5 x 304.6 um.

* The sixteen tiles stand in two rows of eight, all R0, 12 um apart. Column c
  holds lanes 2c (top row) and 2c + 1 (bottom row), so each sample lane enters
  above its column and each output lane leaves below it, in lane order along
  both edges. A window spans at most three columns, and only tiles 0 to 3 read
  the previous word, whose lanes come from the east end.
* The north band holds the sample register, the previous-word lanes and the
  window wiring. The south band holds the output register.
* The west band holds the eight SRAMs in two columns of four, with their pins
  facing the capture and correlator logic between them, the register file and
  the synchronizers. ``obs_data``, the AHB ports, ``fab_clk`` and the resets
  enter on the west edge.
* The channels carry only clock buffers and repeaters, and top logic is kept
  out of them by placement blockages. Top nets cross the tiles on M6 and M7.

Clock plan
----------

``dac_clk`` enters at the southwest corner. The insertion budget is 595 ps
at SS from the port to the latest tile register, taken as the clock tree
delivers it, without OCV derate, because the DAC retiming stage is
balanced against the built tree. ``make check-clock`` reports the
earliest, mean and latest arrival over all tile registers, with and without
derate, at SS, TT and FF. The budget is shared as follows.

==================================  ==============
Segment                             Budget at SS
==================================  ==============
port driving cell and trunk         355 ps
tile clock pin to its registers     240 ps
skew over all tiles' registers      100 ps, every corner
port registers of either level      within 30 ps of their mean, SS and FF
==================================  ==============

The built tree takes about 20 ps more than its share to the tile clock pins
and about 70 ps less inside the tile, as the top clock tree run record
shows.

A buffered trunk runs from the southwest corner up the west band, between
the two SRAM columns, and along the central channel to the root of an
H-tree, which sits midway between the clock pins of columns 0 and 7. The
H-tree branches twice in the central channel and ends in a tap in the
channel west of each column, which drives the clock pins of the column's
two tiles. The trunk and H-tree use one buffer (BUFx16f) every 150 um at
most, routed on M5 to M7, and are placed by script.

The top's registers hang on taps of their own. A band buffer beside each
level-2 buffer of the H-tree feeds a tap in the north band and a tap in the
south band above and below each column. A branch that leaves the trunk
where it turns east feeds twelve taps in the west band. Each tap drives
three nets, one for its clock gates, one for its ungated registers and one
for its SRAMs, and the tree builder builds the local trees below those nets
and below every clock gate. A clock gate with more than 24 registers is
first split by location into copies that share its enable.

The top's registers are then matched to the tiles' registers, which are
clocked the tile's own insertion after its clock pin. Every group (the
ungated registers of a tap, the registers of one clock gate, one SRAM) is
delayed toward that arrival by buffers at its tap or at its gate's clock
pin, so the ports between the levels see one clock. Each SRAM is matched
70 ps earlier, because its inputs need 50 ps of hold and its read path has
time to spare. The tile's own insertion is measured when its timing views
are written, before the top's tree is built. ``fab_clk`` has a small tree
in the west band.

Power plan
----------

The tile has M1 and M2 rails and M5 straps. The top has an M8 and M9 mesh,
joined by via stacks to the tiles' M5 straps, the SRAMs' M4 pins and the top's
rails. Over the tiles the M8 straps run at the M9 straps' pitch of 5.3 um,
and a VSS and a VDD strap pass 1.3 um either side of every tile's middle
row, because the IR analysis feeds a tile's current into the middle of each
of its M5 straps. The static IR drop limit of 3% per rail is shared out as 0.5% in the
tile and 2.5% in the top, because the drops add. The top is fed at bumps
50 um apart on each rail, each given as its pad footprint on the M9 straps.
Each SRAM counts as 3 mW, so the SRAM columns get a bump column or wider M9
straps of their own.

Test
----

The design has full scan with mux-D flops (SDFH, whose output is QN, so the
chains invert). Every clock gate is an ICG with its test enable on
``test_mode``. Each tile has one chain from ``scan_in`` to ``scan_out``,
stitched by location after global placement. The top has twenty chains: 0 to
15 through the tiles, 16 to 18 through the top's ``dac_clk`` flops and 19
through its ``fab_clk`` flops. No chain mixes clocks, and none ends on a
synchronizer's first stage.
