diff --git a/designs/roach_tsc_phase_step.json b/designs/roach_tsc_phase_step.json
new file mode 100644
index 0000000..3675067
--- /dev/null
+++ b/designs/roach_tsc_phase_step.json
@@ -0,0 +1,93 @@
+{
+  "top": "roach_tsc",
+  "files": [
+    "build/phase_step/src/rtl/tsc_pkg.sv",
+    "build/phase_step/src/rtl/clock_gate.sv",
+    "build/phase_step/src/rtl/synchronizer.sv",
+    "build/phase_step/src/rtl/reset_synchronizer.sv",
+    "build/phase_step/src/rtl/prefix_adder.sv",
+    "build/phase_step/src/rtl/compressor_tree.sv",
+    "build/phase_step/src/rtl/farrow_tile.sv",
+    "build/phase_step/src/rtl/sample_distribution.sv",
+    "build/phase_step/src/rtl/output_register.sv",
+    "build/phase_step/src/rtl/capture_memory.sv",
+    "build/phase_step/src/rtl/capture_unit.sv",
+    "build/phase_step/src/rtl/correlator.sv",
+    "build/phase_step/src/rtl/lms_update.sv",
+    "build/phase_step/src/rtl/config_sequencer.sv",
+    "build/phase_step/src/rtl/cdc_handshake.sv",
+    "build/phase_step/src/rtl/ahb_slave.sv",
+    "build/phase_step/src/rtl/roach_tsc.sv"
+  ],
+  "inc": [],
+  "clocks": [
+    {
+      "port": "dac_clk",
+      "period_ns": 0.889,
+      "target_ns": 0.889
+    },
+    {
+      "port": "fab_clk",
+      "period_ns": 4.0,
+      "target_ns": 4.0
+    }
+  ],
+  "reset": {
+    "port": "dac_rst_n",
+    "active": "low",
+    "sync": false
+  },
+  "more_resets": [
+    {
+      "port": "ahb_hresetn",
+      "active": "low",
+      "sync": true
+    }
+  ],
+  "bench": {
+    "top": "roach_tsc_tb",
+    "files": [
+      "build/phase_step/src/tb/ahb_master.sv",
+      "build/phase_step/src/tb/adc_model.sv",
+      "build/phase_step/src/tb/roach_tsc_tb.sv"
+    ],
+    "inc": [],
+    "data": [
+      "build/phase_step/src/tests/cases/top"
+    ],
+    "seconds": 30,
+    "plusargs": [
+      "+test=workload +cases=build/phase_step/src/tests/cases/top",
+      "+test=datapath +cases=build/phase_step/src/tests/cases/top",
+      "+test=ahb +cases=build/phase_step/src/tests/cases/top",
+      "+test=reset_random +cases=build/phase_step/src/tests/cases/top",
+      "+test=loop +cases=build/phase_step/src/tests/cases/top",
+      "+test=reset_dac +cases=build/phase_step/src/tests/cases/top",
+      "+test=reset_ahb +cases=build/phase_step/src/tests/cases/top",
+      "+test=reset_both +cases=build/phase_step/src/tests/cases/top",
+      "+test=hold +cases=build/phase_step/src/tests/cases/top",
+      "+test=phase +cases=build/phase_step/src/tests/cases/top"
+    ]
+  },
+  "spec": "build/phase_step/src/doc/plan.rst",
+  "model": "build/phase_step/src/model/tsc_model.py",
+  "macros": [
+    "fakeram_256x64",
+    "farrow_tile"
+  ],
+  "platform": "asap7",
+  "flow": {
+    "config": "Makefile",
+    "sdc": [
+      "constraints/roach_tsc.func.sdc"
+    ]
+  },
+  "goal": {
+    "figure": null,
+    "claimed": null
+  },
+  "lineage": {
+    "kind": "own",
+    "documents": []
+  }
+}
diff --git a/doc/interface.rst b/doc/interface.rst
index ca6f86a..96d98fd 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -48,9 +48,10 @@ run through the tiles, chains 16 to 18 through the top's ``dac_clk`` flops and
 chain 19 through its ``fab_clk`` flops. In the RTL, chains 16 to 19 are not
 yet stitched and their outputs are 0.
 
-Change ``scan_en`` and ``test_mode`` only while ``dac_clk`` and ``fab_clk``
-are both stopped, and start the clocks again no sooner than 3,556 ps after the
-last change, which is four compute periods. The functional constraints time
+You can stop ``fab_clk`` while no transfer is in progress. Change
+``scan_en`` and ``test_mode`` only while ``dac_clk`` and ``fab_clk`` are both
+stopped, and start the clocks again no sooner than 3,556 ps after the last
+change, which is four compute periods. The functional constraints time
 the paths from these two inputs against this rule instead of a clock budget,
 and the scan shift simulation fails if its stimulus breaks it.
 
@@ -124,7 +125,7 @@ Address                  Name          Access  Reset         Contents
 0x0010                   CAP_A         RW      5             [7:0] A, odd, 5 to 255
 0x0014                   CAP_K         RW      5             [7:0] K, odd, 5 to 255
 0x0018                   CAP_N0        RW      0             [31:0] n0, modulo 2^32
-0x001C                   CAP_FIRST_J   RO      0             [31:0] j_first of the last capture
+0x001C                   CAP_FIRST_J   RO      0             [31:0] j_first of the last selection
 0x0020                   LMS_STEP      RW      1             [8:0] step, 0 to 511
 0x0024                   LMS_THRESH    RW      0             [8:0] threshold, 0 to 511
 0x0028                   PASS_CYCLES   RO      0             [10:0] cycles of the last pass
@@ -142,7 +143,10 @@ The engine states in STATUS are 0 for idle, 1 for capture, 2 for pass and 3
 for update. Loop active is set while a loop iteration is in progress,
 including the last one after CTRL.loop has been cleared. Capture valid is set
 when a capture ends and cleared when one starts, so a stopped capture leaves
-it clear. Pass valid is set when a pass ends and cleared when one starts.
+it clear. Reference side done and observation side done are cleared when a
+capture starts and set when that side has written its 1,024 words. Pass valid
+is set when a pass ends and cleared when one starts. After a stopped pass,
+PASS_CYCLES holds the number of memory reads that it made.
 
 The revision in ID[7:4] is 1. Blocks without LMS_HOLD read 0 there, so
 software can check the revision before it uses the register.
@@ -172,7 +176,10 @@ update   starts an LMS update from the accumulators. Refused while the engine
 swap     issues one swap on every tile after every queued shadow write.
          Refused while CTRL.loop is set.
 stop     clears CTRL.loop and ends the current step at once. The engine is
-         idle in the next cycle. A stopped capture leaves partial data.
+         idle in the next cycle. A stopped capture leaves partial data. A
+         stopped update issues no swap and is not counted in ITERATIONS.
+         Each lane's DELAY register and delay shadow hold the same word, old
+         or new.
 =======  ========================================================================
 
 Capture and LMS registers
@@ -181,7 +188,9 @@ Capture and LMS registers
 A write of an even value or of a value below 5 to CAP_A or CAP_K is refused
 with ERROR and leaves the register unchanged. CAP_A, CAP_K and CAP_N0 are
 refused with ERROR while a capture runs. LMS_STEP and LMS_THRESH can be
-written at any time and take effect at the next update.
+written at any time. A write performed in cycle U - 1 or earlier is used by
+the update that starts at U, and a later one by the update after it. Edge U
+and the cycle numbers are defined under LMS_HOLD below.
 
 LMS_HOLD
 ~~~~~~~~
@@ -217,8 +226,7 @@ counted in ``dac_clk``, where cycle N is the period after rising edge N.
 * A write that would be performed in any cycle from U to U + 23 waits. It is
   performed in cycle U + 24, the first cycle after the swap has been issued
   (``cfg_swap`` is loaded at edge U + 24), takes effect at edge U + 25 and is
-  used by the next update. A DELAY or COEF write during a single update waits
-  in the same way.
+  used by the next update.
 
 Delay words and coefficients
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~
@@ -231,9 +239,10 @@ more is refused with ERROR. None of these writes changes the filter until the
 next swap.
 
 While CTRL.loop is set, writes to DELAY, COEF and COEF_ALL are refused with
-ERROR. During a single LMS update they wait and are performed after the
-update's swap, so they reach the shadows only. To keep a lane's delay word in
-a loop, hold the lane in LMS_HOLD.
+ERROR. During an update with CTRL.loop clear (a single update, or the last one
+of a loop) they wait and are performed after the update's swap, in cycle
+U + 24 as a waiting LMS_HOLD write is. To keep a lane's delay word in a loop,
+hold the lane in LMS_HOLD.
 
 Memory window
 ~~~~~~~~~~~~~
@@ -242,7 +251,8 @@ The memories can be read and written only while the engine is idle, and any
 access to them in another state is refused with ERROR. A read returns half of
 the stored word. A write of the low half is held in a staging register, and a
 write of the high half writes the high half with the staged low half to the
-memory in one word. Write the low half first.
+memory in one word. The staging register keeps its value until the next
+low-half write that is performed. Write the low half first.
 
 Transfers
 ---------
@@ -272,28 +282,25 @@ data phase, and it is then taken at the same edge.
 Where requests meet
 -------------------
 
-==============================================  ==============================================
-Case                                            Outcome
-==============================================  ==============================================
-AHB memory access while the engine is busy      ERROR, the memory is not touched
-AHB memory access in the cycle of a start       ERROR, the start owns the memories
-AHB write to DELAY or COEF during a single      performed after the update's swap, so it
-update                                          reaches the shadow only
-AHB write to DELAY or COEF while CTRL.loop is   ERROR
-set
-AHB write to LMS_HOLD during an update          waits, and is performed in the first cycle
-                                                after the update has issued its swap, in a
-                                                loop too
-AHB write to LMS_HOLD while CTRL.loop is set    performed, unlike a write to DELAY or COEF
-Shadow write and swap in the same tile cycle    the swap copies the old shadow value
-Register write and a read of the same register  transfers are serialized by the bus, so the
-                                                order is the bus order
-AHB transfer while ahb_hresetn is low           not taken, ahb_hreadyout stays high
-AHB transfer while the compute domain is in     ERROR
-reset
-AHB transfer in the first cycle after           performed normally
-ahb_hresetn rises
-==============================================  ==============================================
+================================================================  ==============================================
+Case                                                              Outcome
+================================================================  ==============================================
+AHB memory access while the engine is busy                        ERROR, the memory is not touched
+AHB memory access in the cycle of a start                         ERROR, the start owns the memories
+AHB write to DELAY or COEF during an update with CTRL.loop clear  waits and is performed after the update's swap
+AHB write to DELAY or COEF while CTRL.loop is set                 ERROR
+CMD swap during an update with CTRL.loop clear                    waits and is performed after the update's swap
+AHB write to LMS_HOLD during an update                            waits, and is performed in the first cycle
+                                                                  after the update has issued its swap, in a
+                                                                  loop too
+AHB write to LMS_HOLD while CTRL.loop is set                      performed, unlike a write to DELAY or COEF
+Shadow write and swap in the same tile cycle                      the swap copies the old shadow value
+Register write and a read of the same register                    transfers are serialized by the bus, so the
+                                                                  order is the bus order
+AHB transfer while ahb_hresetn is low                             not taken, ahb_hreadyout stays high
+AHB transfer while the compute domain is in reset                 ERROR
+AHB transfer in the first cycle after ahb_hresetn rises           performed normally
+================================================================  ==============================================
 
 Resets
 ------
diff --git a/doc/plan.rst b/doc/plan.rst
index 7b49dfd..892d1c0 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -251,11 +251,16 @@ j_first and the matching output sample n_first = n0 + A * j_first.
 * j_first is j_start + 32 + 64t. Here j_start is the number of observation
   samples in the words registered before the start edge S, and t is the
   smallest non-negative integer for which input sample n_first - c - 1
-  belongs to a word registered at edge S + 24 or later. The selection ends
-  within 21 edges of S, and j_first is then readable in the CAP_FIRST_J
-  register, which holds its old value until then. The margin of 24 words
-  leaves time for the multiplication, so the capture unit needs no history of
-  past words.
+  belongs to a word registered at edge S + 24 or later. The start edge S is
+  the edge after the one at which STATUS[1:0] becomes 1, which is the second
+  edge after the cycle in which the CMD write is performed, and U + 25 in a
+  loop, where U is the update edge (Roach-TSC interface, LMS_HOLD). Later
+  means that the sample's number less the number of the first sample of the
+  word registered at edge S + 24, taken as a signed 32-bit value, is not
+  negative. The selection ends within 21 edges of S, and j_first is then
+  readable in the CAP_FIRST_J register, which holds its old value until then.
+  The margin of 24 words leaves time for the multiplication, so the capture
+  unit needs no history of past words.
 * Kept pair k (k = 0 to 4095) is observation sample j_first + K * k, which
   shows output sample n_k = n_first + A * K * k. Its reference is taken around
   input sample q_k = n_k - c, and its phase is n_k mod 16.
@@ -288,10 +293,16 @@ Correlation pass
 A pass clears the sixteen accumulators and then reads word w of both sets in
 the same cycle, for w = 0 to 1023 in order. For each of the four pairs of a
 word it forms the error e = f - 8 * r and adds sign(e) times the stored slope
-sign to the accumulator of the pair's phase. The four phases of one word are
-always distinct. After the pass, accumulator p holds a value between -256 and
-256. The number of cycles from the first to the last memory read of the pass,
-both included, is readable in PASS_CYCLES and is 1,024.
+sign to the accumulator of the pair's phase. A pass gives pair k of the
+memories (slot k mod 4 of word floor(k / 4)) the phase
+(n_first + A * K * k) mod 16, with n_first, A and K of the capture that
+CAP_FIRST_J names, whatever the memories hold. Until the first selection
+after a compute reset ends, n_first is 0 and A * K is 25. A stop before a
+capture's selection ends leaves CAP_FIRST_J and these phases as they were.
+The four phases of one word are always distinct. After the pass, accumulator
+p holds a value between -256 and 256. The number of cycles from the first to
+the last memory read of the pass, both included, is readable in PASS_CYCLES
+and is 1,024.
 
 LMS update
 ~~~~~~~~~~
diff --git a/model/test_tsc_model.py b/model/test_tsc_model.py
index c4b2fb7..746b3ca 100644
--- a/model/test_tsc_model.py
+++ b/model/test_tsc_model.py
@@ -470,3 +470,115 @@ def test_held_lanes_in_a_loop():
     for with_hold, without in zip(holding, free):
         assert [with_hold["updated"][k] for k in others] == [without["updated"][k] for k in others]
     assert free[-1]["updated"][3] == 68 and free[-1]["updated"][9] == 32
+
+
+# Pass phases
+
+LEGAL_FACTORS = range(5, 256, 2)
+
+
+def random_capture_words(seed):
+    generator = random.Random(seed)
+    pairs = [{"reference": generator.randint(-4096, 4095), "slope": generator.choice((-1, 0, 1)),
+              "observation": generator.randint(-32768, 32767)} for _ in range(model.CAPTURE_PAIRS)]
+    return model.capture_words(pairs)
+
+
+def expected_accumulators(reference_words, observation_words, phases):
+    accumulators = [0] * 16
+    for k, phase in enumerate(phases):
+        value, slope = model.decode_reference_slot(reference_words[k // 4] >> (16 * (k % 4)))
+        observation = model.wrap(observation_words[k // 4] >> (16 * (k % 4)), 16)
+        accumulators[phase] += model.sign(observation - 8 * value) * slope
+    return accumulators
+
+
+def test_pass_after_compute_reset_without_capture():
+    selection = model.CaptureSelection()
+    selection.end_selection(4321)
+    selection.compute_reset()
+
+    # Write the capture registers and the memories, but start no capture
+    selection.A, selection.K, selection.n0 = 7, 9, 1234
+    reference_words, observation_words = random_capture_words(1)
+
+    phases = selection.phases()
+    assert selection.first_j == 0
+    assert phases == [9 * k % 16 for k in range(model.CAPTURE_PAIRS)]
+    for w in range(model.CAPTURE_WORDS):
+        assert len(set(phases[4 * w:4 * w + 4])) == 4
+    accumulators = selection.correlate(reference_words, observation_words)
+    assert accumulators == expected_accumulators(reference_words, observation_words, phases)
+    assert accumulators != expected_accumulators(reference_words, observation_words,
+                                                 model.pair_phases(1234, 7, 9))
+
+
+def test_stopped_capture_keeps_the_previous_phases():
+    taps, A, K, n0 = 4, 7, 9, 100
+    selection = model.CaptureSelection()
+    selection.A, selection.K, selection.n0 = A, K, n0
+    j_first = model.first_observation_index(1000, n0, A, taps, 0)
+    selection.end_selection(j_first)
+    reference_words, observation_words = random_capture_words(2)
+
+    # Start a capture with other registers and stop it before its selection ends
+    selection.A, selection.K, selection.n0 = 11, 13, 5
+    partial_reference, partial_observation = random_capture_words(3)
+    reference_words[:40] = partial_reference[:40]
+    observation_words[:40] = partial_observation[:40]
+
+    n_first = n0 + A * j_first
+    assert selection.first_j == j_first
+    assert selection.phases() == model.pair_phases(n_first, A, K)
+    accumulators = selection.correlate(reference_words, observation_words)
+    assert accumulators == model.correlate(reference_words, observation_words, n_first, A, K)
+    assert accumulators != model.correlate(reference_words, observation_words, 5 + 11 * j_first, 11, 13)
+
+
+@pytest.mark.parametrize("register, value", [("A", 11), ("K", 13), ("n0", 77)])
+def test_register_write_after_capture_leaves_the_phases(register, value):
+    taps, A, K, n0 = 4, 7, 9, 100
+    samples = model.sine_samples(1000, 0.0917, 1.1)
+    skews = [0, 40, -40, 0, 80, 0, 0, -80, 0, 0, 20, 0, 0, 0, -20, 0]
+    nominal = model.nominal_coefficients(taps)
+    outputs = model.CachedSequence(lambda n: model.output_sample(samples, n, [nominal] * 16, [0] * 16, taps)
+                                   if n >= 0 else 0)
+    observations = model.observation_stream(outputs, skews, n0, A)
+    selection = model.CaptureSelection()
+    selection.A, selection.K, selection.n0 = A, K, n0
+    j_first = model.first_observation_index(3, n0, A, taps, 0)
+    reference_words, observation_words = model.capture(samples, observations, n0, A, K, j_first, taps)
+    selection.end_selection(j_first)
+
+    # Write one register between the capture and the pass
+    setattr(selection, register, value)
+    written = model.pair_phases(selection.n0 + selection.A * j_first, selection.A, selection.K)
+    assert written != model.pair_phases(n0 + A * j_first, A, K)
+
+    assert selection.phases() == model.pair_phases(n0 + A * j_first, A, K)
+    accumulators = selection.correlate(reference_words, observation_words)
+    for k in range(16):
+        assert model.sign(accumulators[k]) == model.sign(-skews[k])
+
+
+def test_word_phases_distinct_for_every_legal_a_and_k():
+    selection = model.CaptureSelection()
+    checked = set()
+    for A in LEGAL_FACTORS:
+        for K in LEGAL_FACTORS:
+            for n0 in range(16):
+                selection.A, selection.K, selection.n0 = A, K, n0
+                selection.end_selection(K)
+                assert selection.phase_step == A * K % 16
+
+                # Check each phase origin once, since the phases follow from it alone
+                origin = (selection.first_phase, selection.phase_step)
+                if origin in checked:
+                    continue
+                checked.add(origin)
+                phases = selection.phases()
+                for w in range(model.CAPTURE_WORDS):
+                    assert len(set(selection.word_phases(w))) == 4
+                    assert selection.word_phases(w) == phases[4 * w:4 * w + 4]
+                assert all(phases.count(p) == 256 for p in range(16))
+    assert len(checked) == 128
diff --git a/model/tsc_model.py b/model/tsc_model.py
index cab5297..968f445 100644
--- a/model/tsc_model.py
+++ b/model/tsc_model.py
@@ -18,6 +18,8 @@ CAPTURE_PAIRS = 4096
 CAPTURE_WORDS = 1024
 MEMORY_ROWS = 256
 COUNT_MODULUS = 1 << 32
+RESET_A = 5
+RESET_K = 5
 
 
 # Package constants
@@ -342,8 +344,15 @@ def pair_phases(n_first, A, K):
 
 
 def correlate(reference_words, observation_words, n_first, A, K):
-    """Accumulators after one pass, the phase of pair k being (n_first + A*K*k) mod 16."""
-    phases = pair_phases(n_first, A, K)
+    """Accumulators after one pass, the phase of pair k being (n_first + A*K*k) mod 16.
+
+    The block takes n_first, A and K from its last completed selection, not
+    from the registers or the memories. CaptureSelection keeps them.
+    """
+    return accumulate(reference_words, observation_words, pair_phases(n_first, A, K))
+
+
+def accumulate(reference_words, observation_words, phases):
     accumulators = [0] * LANES
     for w in range(CAPTURE_WORDS):
         for s in range(4):
@@ -354,6 +363,44 @@ def correlate(reference_words, observation_words, n_first, A, K):
     return accumulators
 
 
+class CaptureSelection:
+    """CAP_A, CAP_K, CAP_N0 and CAP_FIRST_J, with the phases that a pass uses.
+
+    A pass takes its phases from the last capture whose selection ended, so
+    register writes after that selection, a capture stopped before its
+    selection ends and memory writes through the register window leave them
+    unchanged. Until the first selection after a compute reset, n_first is 0
+    and A * K is the reset value 25.
+    """
+
+    def __init__(self):
+        self.compute_reset()
+
+    def compute_reset(self):
+        self.A = RESET_A
+        self.K = RESET_K
+        self.n0 = 0
+        self.first_j = 0
+        self.first_phase = 0
+        self.phase_step = RESET_A * RESET_K % LANES
+
+    # Latch j_first and the phases from the registers in force
+    def end_selection(self, j_first):
+        self.first_j = j_first % COUNT_MODULUS
+        n_first = (self.n0 + self.A * self.first_j) % COUNT_MODULUS
+        self.first_phase = n_first % LANES
+        self.phase_step = self.A * self.K % LANES
+
+    def word_phases(self, word):
+        return [(self.first_phase + self.phase_step * (4 * word + slot)) % LANES for slot in range(4)]
+
+    def phases(self):
+        return [phase for word in range(CAPTURE_WORDS) for phase in self.word_phases(word)]
+
+    def correlate(self, reference_words, observation_words):
+        return accumulate(reference_words, observation_words, self.phases())
+
+
 def lms_update(delays, accumulators, step, threshold, hold=0):
     """Bit k of hold keeps lane k's delay word whatever its accumulator is."""
     updated = []
@@ -405,14 +452,16 @@ def simulate_loop(samples, skews, delays, iterations, A=5, K=5, step=1, threshol
         raise ValueError("give one hold mask per iteration")
     history = []
     delays = list(delays)
+    selection = CaptureSelection()
+    selection.A, selection.K, selection.n0 = A, K, n0
     for mask in masks:
         in_use = list(delays)
         outputs = CachedSequence(lambda n, in_use=in_use:
                                  output_sample(samples, n, coefficient_sets, in_use, taps) if n >= 0 else 0)
         observations = observation_stream(outputs, skews, n0, A)
         reference_words, observation_words = capture(samples, observations, n0, A, K, j_first, taps)
-        n_first = (n0 + A * j_first) % COUNT_MODULUS
-        accumulators = correlate(reference_words, observation_words, n_first, A, K)
+        selection.end_selection(j_first)
+        accumulators = selection.correlate(reference_words, observation_words)
         delays = lms_update(in_use, accumulators, step, threshold, mask)
         history.append({"j_first": j_first, "delays": in_use, "accumulators": accumulators,
                         "hold": mask, "updated": list(delays)})
diff --git a/rtl/capture_unit.sv b/rtl/capture_unit.sv
index 686c3f6..5cde0e2 100644
--- a/rtl/capture_unit.sv
+++ b/rtl/capture_unit.sv
@@ -43,6 +43,9 @@ module capture_unit (
   localparam logic [31:0] TARGET_OFFSET = 32'(33 - CENTRE);
   localparam logic [3:0] PHASE_OFFSET = 4'(CENTRE + 1);
 
+  // CAP_A and CAP_K reset to 5, and 25 is 9 modulo 16
+  localparam logic [3:0] RESET_STEP = 4'd9;
+
   // products two bits of A a cycle, remainder division two quotient bits a cycle
   localparam logic [3:0] PRODUCT_LAST = 4'd3;
   localparam int QUOTIENT_W = 24;
@@ -171,7 +174,6 @@ module capture_unit (
 
   assign busy = state != IDLE;
   assign start_accept = start && !stop && state == IDLE;
-  assign phase_step = pair_step[3:0];
 
   // Register the observation input at the west edge
   always_ff @(posedge clk) begin
@@ -451,7 +453,7 @@ module capture_unit (
     end
   end
 
-  // Publish j_first and the phase of n_first
+  // Publish j_first, the phase of n_first and the step of the pass's phases
   assign accept_first = state == TRY && !difference[31];
 
   clock_gate first_gate (
@@ -466,8 +468,10 @@ module capture_unit (
     if (!rst_n) begin
       first_j <= '0;
       first_phase <= '0;
+      phase_step <= RESET_STEP;
     end else begin
       first_phase <= difference[3:0] + PHASE_OFFSET;
+      phase_step <= pair_step[3:0];
       if (state == ADVANCE) begin
         first_j <= shared_sum;
       end else begin
diff --git a/tb/roach_tsc_tb.sv b/tb/roach_tsc_tb.sv
index dabbb46..8cd50a6 100644
--- a/tb/roach_tsc_tb.sv
+++ b/tb/roach_tsc_tb.sv
@@ -2517,6 +2517,371 @@ module roach_tsc_tb;
     $display("FIGURE cycles %0d", dac_edge);
   endtask
 
+  // Phase rule of the correlation pass
+  localparam longint TIMING_N0 = 64'd1000000;
+
+  // A CMD write taken with the bus idle crosses in the same number of dac
+  // edges whenever both clocks stand at the same phase, which recurs every
+  // phase_period_ps. The test times one CMD write at that phase and places
+  // each stop at it.
+  longint phase_period_ps = 0;
+  longint command_ps = -1;
+  int     command_latency = -1;
+  longint update_offset = -1;
+  int     phase_updates = 0;
+
+  // Output words by edge, for finding an update's swap
+  logic [191:0] output_ring [2048];
+  longint       output_ring_edge [2048];
+  bit           swap_watch = 0;
+  longint       swap_watch_from = 0;
+  longint       swap_seen = -1;
+
+  always @(negedge dac_clk) begin
+    longint e;
+    longint back;
+    e = dac_edge;
+    output_ring[e % 2048] = dac_data;
+    output_ring_edge[e % 2048] = e;
+    back = e - stream_words;
+    if (swap_watch && swap_seen < 0 && e >= swap_watch_from && back >= 0 && output_ring_edge[back % 2048] == back
+        && output_ring[back % 2048] !== dac_data) begin
+      swap_seen = e;
+    end
+  end
+
+  function automatic longint common_divisor(longint a, longint b);
+    while (b != 0) begin
+      longint r;
+      r = a % b;
+      a = b;
+      b = r;
+    end
+    return a;
+  endfunction
+
+  // Tell whether a fab edge and the ones after it keep clear of every dac edge
+  function automatic bit fab_edge_clear(longint t);
+    for (int k = 0; k < 12; k++) begin
+      longint phase;
+      phase = (t + k * FAB_PERIOD_PS - DAC_START_PS) % dac_period_ps;
+      if (phase < 100 || phase > dac_period_ps - 100) return 0;
+    end
+    return 1;
+  endfunction
+
+  // Expected accumulators with pair k at phase (n_first + step * k) mod 16
+  function automatic void phase_accumulators(longint n_first, longint step);
+    for (int k = 0; k < LANES; k++) expected_accumulator[k] = 0;
+    for (int p = 0; p < 4096; p++) begin
+      expected_phase[p] = int'(wrap32(n_first + step * p) % LANES);
+      expected_accumulator[expected_phase[p]] += pair_term(p);
+    end
+  endfunction
+
+  // Check that the data tell the rule from a wrong step
+  function automatic void check_phase_power(longint n_first, string what);
+    int steps [3] = '{0, 5, 13};
+    foreach (steps[i]) begin
+      int sums [LANES];
+      bit differ;
+      for (int k = 0; k < LANES; k++) sums[k] = 0;
+      for (int p = 0; p < 4096; p++) sums[wrap32(n_first + steps[i] * p) % LANES] += pair_term(p);
+      differ = 0;
+      for (int k = 0; k < LANES; k++) differ |= sums[k] != expected_accumulator[k];
+      if (!differ) fail($sformatf("bench: %s: step %0d gives the same accumulators", what, steps[i]));
+    end
+  endfunction
+
+  // Random slot of the reference set with a legal slope code
+  function automatic logic [15:0] random_reference_slot();
+    logic [15:0] slot;
+    int slope;
+    slot = 16'(random32());
+    slot[13] = 0;
+    slope = random_range(0, 2);
+    slot[15:14] = slope == 0 ? 2'b00 : slope == 1 ? 2'b01 : 2'b11;
+    return slot;
+  endfunction
+
+  // Start edges in [low, high] for which the j_first rule gives this j_first
+  function automatic void start_edges(longint j_first, longint n0, longint low, longint high, output longint edges [$]);
+    edges = {};
+    for (longint x = low; x <= high; x++) begin
+      longint j_start;
+      longint registered;
+      longint candidate;
+      j_start = adc.count_at_edge[(x - 1) % 1024];
+      registered = LANES * (x + 24 - (edge_reset_end + 2));
+      candidate = 0;
+      for (int t = 0; t < 64; t++) begin
+        candidate = wrap32(j_start + 32 + 64 * t);
+        if (signed32(wrap32(n0 + capture_a * candidate) - CENTRE - 1 - registered) >= 0) break;
+      end
+      if (candidate == j_first) edges.push_back(x);
+    end
+  endfunction
+
+  // Time a CMD capture taken at a given fab edge, in dac edges to the cycle
+  // that performs it. CAP_N0 is moved far ahead so that t is 0, and the
+  // observation stream is held back so that a word arrives at every edge
+  // around the start. j_first then names the start edge S, two edges after
+  // that cycle.
+  task automatic time_command(longint taken_ps, string what, output int latency);
+    longint base;
+    longint edges [$];
+    logic [31:0] value;
+    int id;
+    latency = -1;
+    base = dac_edges_until(taken_ps);
+    if (now_ps() > taken_ps - 30 * FAB_PERIOD_PS) fail($sformatf("bench: %s: too late for the fab edge at %0d ps", what, taken_ps));
+    write_register(CAP_N0, 32'(TIMING_N0), what);
+
+    // Hold the observation stream back, then let it catch up
+    wait_until_ps(dac_edge_time(base - 40) - 300);
+    adc.pause_percent = 100;
+    wait_until_ps(dac_edge_time(base - 12) - 300);
+    adc.pause_percent = 0;
+
+    // Present the address phase one fab cycle before the edge that takes it
+    wait_until_ps(taken_ps - 6000);
+    id = ahb.issue(1, CMD, CAPTURE);
+    ahb.wait_done(id);
+    if (ahb.result_code[id] != OKAY) fail($sformatf("%s: CMD capture ended with %s", what, code_name(ahb.result_code[id])));
+    if (longint'(ahb.result_taken_time[id] * 1000.0) != taken_ps) fail($sformatf("bench: %s: CMD capture taken at %0t", what, ahb.result_taken_time[id]));
+    dac_cycles(40);
+    read_register(CAP_FIRST_J, value);
+    write_register(CMD, STOP, what);
+    write_register(CAP_N0, 32'(capture_n0), what);
+
+    // Find the start edge
+    for (longint x = base + 1; x <= base + 60; x++) begin
+      if (adc.count_at_edge[(x - 1) % 1024] <= adc.count_at_edge[(x - 2) % 1024]) begin
+        fail($sformatf("bench: %s: no observation word at edge %0d", what, x - 2));
+        break;
+      end
+    end
+    start_edges(value, TIMING_N0, base + 1, base + 60, edges);
+    if (edges.size() != 1) begin
+      fail($sformatf("bench: %s: j_first %0d fits %0d start edges", what, value, edges.size()));
+    end else begin
+      latency = int'(edges[0] - 2 - base);
+      note($sformatf("%s: CMD taken at %0d ps (after edge %0d), start edge %0d, performed in cycle %0d", what,
+                     taken_ps, base, edges[0], edges[0] - 2));
+    end
+  endtask
+
+  task automatic arm_swap_watch(longint from_edge);
+    swap_seen = -1;
+    swap_watch_from = from_edge;
+    swap_watch = 1;
+  endtask
+
+  // Wait for the first output word that differs from one stream period
+  // before, and return the update edge U. The update's swap is loaded at
+  // U + 24, so the tiles swap at U + 25 and the first changed word is the
+  // one taken at U + 24, on dac_data after U + 35.
+  task automatic wait_swap(longint limit, string what, output longint update_edge);
+    while (swap_seen < 0 && dac_edge < limit) @(negedge dac_clk);
+    swap_watch = 0;
+    update_edge = -1;
+    if (swap_seen < 0) fail($sformatf("bench: %s: no update swap seen on dac_data", what));
+    else update_edge = swap_seen - (PIPE - 1) - 24;
+  endtask
+
+  // Stop the loop in cycle U + 24 + delta after some full iterations
+  task automatic phase_stop_round(int delta, int iterations, bit change_k, string what);
+    logic [31:0] value;
+    logic [31:0] status;
+    longint j_first;
+    longint last_word;
+    longint emitted_edge;
+    longint update_edge;
+    longint planned_update;
+    longint release_edge;
+    longint stop_ps;
+    longint replay_ps;
+    longint performed;
+    int replay_latency;
+    int cycles;
+    int id;
+    int errors_before;
+    errors_before = errors;
+    note($sformatf("%s: loop started", what));
+    update_edge = -1;
+    planned_update = -1;
+    release_edge = -1;
+    stop_ps = -1;
+    j_first = 0;
+    write_register(CTRL, 3, {what, ": loop start"});
+    for (int i = 1; i <= iterations; i++) begin
+      // Read j_first once the selection has ended
+      dac_cycles(40);
+      read_register(CAP_FIRST_J, value);
+      j_first = value;
+      if (i > 1) begin
+        longint edges [$];
+        bit fits;
+        start_edges(j_first, capture_n0, update_edge + 10, update_edge + 40, edges);
+        fits = 0;
+        foreach (edges[e]) fits |= edges[e] == update_edge + 25;
+        if (!fits) fail($sformatf("%s: j_first %0d does not fit start edge U + 25 = %0d (fits %p)", what, j_first,
+                                  update_edge + 25, edges));
+        else note($sformatf("%s: j_first %0d fits start edge U + 25 = %0d", what, j_first, update_edge + 25));
+      end
+      last_word = (j_first + capture_k * 4095) / 4 * 4;
+
+      // Wait until the word with the last kept observation is next
+      while (adc.next_j < last_word) @(negedge dac_clk);
+      if (adc.next_j != last_word) fail($sformatf("bench: %s: observation word %0d passed unseen", what, last_word / 4));
+      if (i < iterations) begin
+        // Let it arrive and find the update edge from the swap
+        while (adc.next_j == last_word) @(negedge dac_clk);
+        emitted_edge = dac_edge;
+        arm_swap_watch(emitted_edge + 100);
+        wait_swap(emitted_edge + 3000, what, update_edge);
+        if (update_offset < 0) update_offset = update_edge - emitted_edge;
+        else if (update_edge - emitted_edge != update_offset) fail($sformatf("%s: U %0d edges after the last observation, before %0d",
+                                                                             what, update_edge - emitted_edge, update_offset));
+        note($sformatf("%s: last observation word sent at edge %0d, update edge U %0d", what, emitted_edge, update_edge));
+      end else begin
+        // Hold the word back and release it so that U + 24 + delta is the
+        // cycle that a CMD write taken at the timed phase is performed in
+        adc.pause_percent = 100;
+        for (int m = 1; release_edge < dac_edge + 8; m++) begin
+          stop_ps = command_ps + m * phase_period_ps;
+          planned_update = dac_edges_until(stop_ps) + command_latency - 24 - delta;
+          release_edge = planned_update - update_offset;
+        end
+        while (dac_edge < release_edge - 1) @(negedge dac_clk);
+        adc.pause_percent = 0;
+        @(negedge dac_clk);
+        if (adc.next_j != last_word + 4) fail($sformatf("bench: %s: observation word %0d not sent at edge %0d", what, last_word / 4, release_edge));
+        arm_swap_watch(release_edge + 100);
+
+        // Change CAP_K during the pass
+        if (change_k) begin
+          while (dac_edge < release_edge + update_offset / 2) @(negedge dac_clk);
+          read_register(STATUS, status);
+          if (status[1:0] != 2) fail($sformatf("bench: %s: STATUS 0x%08h before the CAP_K write", what, status));
+          write_register(CAP_K, 9, {what, ": CAP_K write during the pass"});
+          read_register(STATUS, status);
+          if (status[1:0] != 2) fail($sformatf("bench: %s: STATUS 0x%08h after the CAP_K write", what, status));
+        end
+
+        // Issue the stop at the planned fab edge
+        if (now_ps() > stop_ps - 12 * FAB_PERIOD_PS) fail($sformatf("bench: %s: too late for the stop", what));
+        wait_until_ps(stop_ps - 6000);
+        id = ahb.issue(1, CMD, STOP);
+        ahb.wait_done(id);
+        if (ahb.result_code[id] != OKAY) fail($sformatf("%s: CMD stop ended with %s", what, code_name(ahb.result_code[id])));
+        if (longint'(ahb.result_taken_time[id] * 1000.0) != stop_ps) fail($sformatf("bench: %s: CMD stop taken at %0t", what, ahb.result_taken_time[id]));
+        wait_swap(release_edge + update_offset + 200, what, update_edge);
+        if (update_edge != planned_update) fail($sformatf("bench: %s: update edge %0d, planned %0d", what, update_edge, planned_update));
+      end
+    end
+    phase_updates += iterations;
+
+    // Pass over the memories with CTRL 0
+    write_register(CTRL, 0, {what, ": CTRL 0"});
+    read_register(STATUS, status);
+    if (status[2:0] != 0) fail($sformatf("%s: STATUS 0x%08h after the stop", what, status));
+    check_register(CAP_FIRST_J, 32'(j_first), {what, ": CAP_FIRST_J after a stop before the selection ended"});
+    check_register(ITERATIONS, 32'(phase_updates), {what, ": ITERATIONS"});
+    // Expect the phases of the capture that CAP_FIRST_J names, with its own K
+    expect_capture(j_first, what);
+    check_memories(2, what);
+    check_phase_power(wrap32(capture_n0 + capture_a * j_first), what);
+    note($sformatf("%s: n_first %0d mod 16, step %0d mod 16", what, wrap32(capture_n0 + capture_a * j_first) % LANES,
+                   (capture_a * capture_k) % LANES));
+    run_pass(what, cycles);
+    check_register(CAP_FIRST_J, 32'(j_first), {what, ": CAP_FIRST_J after the pass"});
+    write_register(CTRL, 1, what);
+    if (change_k) write_register(CAP_K, 5, what);
+
+    // Time a CMD write at the stop's phase again to find the stop's cycle
+    replay_ps = stop_ps;
+    while (replay_ps < now_ps() + 40 * FAB_PERIOD_PS) replay_ps += phase_period_ps;
+    time_command(replay_ps, {what, ": CMD timing again"}, replay_latency);
+    if (replay_latency != command_latency) fail($sformatf("bench: %s: CMD latency %0d at the stop's phase, before %0d", what,
+                                                          replay_latency, command_latency));
+    performed = dac_edges_until(stop_ps) + replay_latency;
+    note($sformatf("%s: CMD stop taken at %0d ps, performed in cycle U + %0d (U is edge %0d), intended U + %0d", what, stop_ps,
+                   performed - update_edge, update_edge, 24 + delta));
+    if (performed - update_edge != 24 + delta) fail($sformatf("%s: CMD stop performed in cycle U + %0d, not U + %0d", what,
+                                                              performed - update_edge, 24 + delta));
+    command_ps = replay_ps;
+    command_latency = replay_latency;
+    note($sformatf("%s: %0d failed checks", what, errors - errors_before));
+  endtask
+
+  // Pass phases with no capture since the compute reset, and after stops
+  // early in a loop capture
+  task automatic test_phase();
+    logic [15:0] addresses [$];
+    logic [31:0] values [$];
+    int cycles;
+    watchdog_ns = 200000;
+    load_stream("sine");
+    load_calibration("sine", "sine_calibration", "calibration");
+    observation_table_loaded = 0;
+
+    // Skew twelve lanes beyond the reach of six updates, so that every update
+    // moves them, and leave four unskewed, so that their accumulators stay 0
+    adc.skew = '{320, 0, -60, -400, 90, 0, -350, 40, 380, -120, 0, -300, 70, -450, 0, 25};
+    capture_n0 = 1001;
+    adc.n0 = capture_n0;
+    adc.enable = 1;
+    infer_run = 1;
+    freeze_allowed = 1;
+    power_on();
+    source_current = SOURCE_UNKNOWN;
+
+    // Fill the memories with legal random slots
+    note("pass with no capture since the compute reset");
+    write_register(CTRL, 0);
+    check_register(STATUS, 0, "engine idle after the compute reset");
+    check_register(CAP_FIRST_J, 0, "CAP_FIRST_J after the compute reset");
+    for (int w = 0; w < 1024; w++) begin
+      for (int s = 0; s < 4; s++) begin
+        expected_reference[w][16 * s +: 16] = random_reference_slot();
+        expected_observation[w][16 * s +: 16] = 16'(random32());
+      end
+      addresses.push_back(memory_address(w / 256, w % 256, 0));
+      values.push_back(expected_reference[w][31:0]);
+      addresses.push_back(memory_address(w / 256, w % 256, 1));
+      values.push_back(expected_reference[w][63:32]);
+      addresses.push_back(memory_address(4 + w / 256, w % 256, 0));
+      values.push_back(expected_observation[w][31:0]);
+      addresses.push_back(memory_address(4 + w / 256, w % 256, 1));
+      values.push_back(expected_observation[w][63:32]);
+    end
+    write_burst(addresses, values, "memory contents");
+    phase_accumulators(0, 25);
+    check_phase_power(0, "pass with no capture since the compute reset");
+    run_pass("pass with no capture since the compute reset", cycles);
+    note($sformatf("pass with no capture since the compute reset: %0d failed checks", errors));
+
+    // Time a CMD write at a phase clear of both clocks
+    note("stops early in a loop capture");
+    write_register(CTRL, 1);
+    write_register(CAP_N0, 32'(capture_n0));
+    write_register(LMS_STEP, 32);
+    write_register(LMS_THRESH, 0);
+    phase_period_ps = longint'(dac_period_ps) / common_divisor(dac_period_ps, FAB_PERIOD_PS) * FAB_PERIOD_PS;
+    command_ps = next_fab_edge(now_ps() + 40 * FAB_PERIOD_PS);
+    while (!fab_edge_clear(command_ps)) command_ps += FAB_PERIOD_PS;
+    time_command(command_ps, "CMD timing", command_latency);
+
+    // Stops from U + 24 to S + 8
+    phase_stop_round(0, 2, 0, "stop in cycle U + 24");
+    phase_stop_round(1, 1, 0, "stop in cycle S");
+    phase_stop_round(2, 1, 0, "stop in cycle S + 1");
+    phase_stop_round(4, 1, 1, "CAP_K change, stop in cycle S + 3");
+    phase_stop_round(9, 1, 1, "CAP_K change, stop in cycle S + 8");
+    $display("FIGURE cycles %0d", dac_edge);
+  endtask
+
   // Watchdog
   initial begin
     forever begin
@@ -2545,9 +2910,9 @@ module roach_tsc_tb;
     if (test_name == "reset_dac" || test_name == "reset_ahb" || test_name == "reset_both") begin
       selected = 4;
     end else if (test_name == "workload" || test_name == "datapath" || test_name == "ahb" || test_name == "reset_random"
-                 || test_name == "loop" || test_name == "hold") begin
+                 || test_name == "loop" || test_name == "hold" || test_name == "phase") begin
       selected = test_name == "workload" ? 1 : test_name == "datapath" ? 2 : test_name == "ahb" ? 3
-                 : test_name == "reset_random" ? 5 : test_name == "loop" ? 7 : 8;
+                 : test_name == "reset_random" ? 5 : test_name == "loop" ? 7 : test_name == "hold" ? 8 : 9;
     end else begin
       fail({"unknown test ", test_name});
       finished = 1;
@@ -2605,4 +2970,10 @@ module roach_tsc_tb;
     finished = 1;
   end
 
+  initial begin
+    wait (selected == 9);
+    test_phase();
+    finished = 1;
+  end
+
 endmodule
