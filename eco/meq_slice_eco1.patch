ECO 1: per-lane LMS holds (CTRL bits 5:2) and metal revision 1 (ID bits 15:8 read 1).
A patch on a copy of the base's RTL, model, specification, interface and testbench; make eco1-src applies it
(patch -p1) in build/eco1/src and writes the vectors there again. The base's own sources do not change.

diff -ruN base/doc/interface.rst work/doc/interface.rst
--- base/doc/interface.rst
+++ work/doc/interface.rst
@@ -122,10 +122,11 @@
    Address Name       Bits   Reset     Function
    ======= ========== ====== ========= =================================================
    0x000   ID         7:0    N         read only: the tap count N
-                      15:8   0         read only: metal revision, 0 in the base layers
+                      15:8   1         read only: metal revision, 1 in metal revision 1
                       31:16  0x4D51    read only: block code
    0x001   CTRL       0      0         train_en: capture and load training blocks
                       1      0         lms_en: pilot LMS updates in every lane
+                      5:2    0         lms_hold[3:0]: bit c holds lane c's taps
    0x002   EQ_CFG     3:0    6         out_shift
                       8:4    see 4.2   lag_offset, signed
                       15:12  8         mf_shift
@@ -144,6 +145,15 @@
 both polarities, so that a change to the metal layers alone can set any value; the
 base layers read 0, and each metal-only revision states its value.
 
+Metal revision 1 adds ``lms_hold[3:0]`` to CTRL. Lane c takes ``lms_en`` and not
+``lms_hold[c]`` as its LMS enable: with its bit at 1, a lane's pilot updates are
+not written and its taps hold their values, while the other lanes keep tracking,
+so that one output component can be measured with its taps held. The hold stops
+only the pilot LMS updates: a training commit still loads a held lane's taps, and
+the lane then keeps the loaded taps. The bits read back as written. A core reset
+sets them to 0, and a register port reset leaves them and the held lanes as they
+are (section 5.3). With all four at 0, the slice behaves as in the base layers.
+
 The four counters saturate at 0xFFFF. A write of any value to a counter sets it to
 0. An event in the same cycle as that write is counted after it, so the counter
 then reads 1.
@@ -164,7 +174,12 @@
 cycles of the register write. Outputs, pilots and correlations of a frame that is
 in flight during a change of EQ_CFG are not specified. ``train_en`` is read at each
 frame marker, so a block whose marker was taken with ``train_en`` at 1 completes and
-is committed. ``lms_en`` is read when a pilot's update is written.
+is committed. ``lms_en`` and ``lms_hold`` are read when a pilot's update is written.
+
+In metal revision 1, CTRL may also be written within a frame when the write
+changes only ``lms_hold``. Each update of a lane is then applied or dropped as a
+whole, by the bits in force when it is written; which update is the first to
+follow the write depends on its timing, and is free.
 
 A MU write may arrive at any time. Each update uses either the old or the new step
 size of its lane as a whole; which one depends on the timing of the write, and is
diff -ruN base/doc/specification.rst work/doc/specification.rst
--- base/doc/specification.rst
+++ work/doc/specification.rst
@@ -126,7 +126,7 @@
 2.5 LMS update
 --------------
 
-On each pilot strobe, when LMS is enabled, lane c forms e = A * p_c - y_c[n + D]
+On each pilot strobe, when LMS is enabled for it, lane c forms e = A * p_c - y_c[n + D]
 and updates every accumulator by
 
 .. code-block:: text
@@ -137,6 +137,13 @@
 in the taps before the product stage of the next pilot, so the loop is never a
 delayed LMS. After a core reset every accumulator is zero.
 
+In metal revision 1, LMS is enabled for lane c when ``lms_en`` is 1 and
+``lms_hold[c]`` is 0 (CTRL, Karri-MEQ Interface section 4.1). A held lane keeps
+its taps while the other lanes update, so that one output component can be
+measured with its taps held; a training commit still loads them, and the lane
+keeps the loaded taps. The bits may change within a frame (Karri-MEQ Interface,
+section 4.3).
+
 2.6 Training capture and correlation
 ------------------------------------
 
@@ -661,7 +668,8 @@
 ID bits 15:8 are the metal revision (Karri-MEQ Interface, section 4.1). Each bit
 is driven by a kept ``TIELOx1`` and has a kept ``TIEHIx1`` beside it, both held
 from optimization with their nets. The base layers wire every bit to its low tie
-and read 0; a metal-only revision moves a bit's wire to its high tie. This is an
+and read 0; a metal-only revision moves a bit's wire to its high tie. Metal
+revision 1 moves bit 8 and reads 1. This is an
 RTL change after freeze: without it no metal-only change could say which revision
 software reads.
 
diff -ruN base/model/meq_model.py work/model/meq_model.py
--- base/model/meq_model.py
+++ work/model/meq_model.py
@@ -29,9 +29,11 @@
 ADDR_FRAMES   = 0x007
 COUNTERS      = (ADDR_BLOCKS, ADDR_DROPS, ADDR_COMMITS, ADDR_FRAMES)
 
-# ID bits 15:8: the metal revision, 0 in the base layers
-METAL_REVISION = 0
+# ID bits 15:8: the metal revision, 1 in metal revision 1
+METAL_REVISION = 1
 
+# CTRL: train_en (bit 0), lms_en (bit 1), lms_hold[3:0] (bits 5:2)
+CTRL_MASK     = 0x3F
 EQ_CFG_MASK   = 0x7FF1FF
 
 
@@ -172,7 +174,7 @@
 
     def write(self, addr, data):
         if addr == ADDR_CTRL:
-            self.values[addr] = data & 0x3
+            self.values[addr] = data & CTRL_MASK
         elif addr == ADDR_EQ_CFG:
             if lag_legal(self.n_taps, signed(data >> 4, 5)):
                 self.values[addr] = data & EQ_CFG_MASK
@@ -199,6 +201,14 @@
         return (self.values[ADDR_CTRL] >> 1) & 1
 
     @property
+    def lms_hold(self):
+        return (self.values[ADDR_CTRL] >> 2) & 0xF
+
+    def lane_lms_en(self, lane):
+        """LMS enable of one lane: lms_en, unless lms_hold holds that lane's taps."""
+        return self.lms_en & (~self.lms_hold >> lane) & 1
+
+    @property
     def out_shift(self):
         return self.values[ADDR_EQ_CFG] & 0xF
 
@@ -425,12 +435,16 @@
             changed = True
         pilot = self.updates.pop(e, None)
         if pilot is not None:
+            # lms_en and lms_hold are read when the update is written; a held lane keeps its taps
             pilot['lms_en'] = self.regs.lms_en
+            pilot['lanes'] = [self.regs.lane_lms_en(c) for c in range(RAILS)]
             pilot['mu'] = [self.regs.mu(c) for c in range(RAILS)]
-            if self.regs.lms_en:
+            if any(pilot['lanes']):
                 shift = np.array(pilot['mu'])[:, None, None]
+                enabled = np.array(pilot['lanes'], dtype=bool)[:, None, None]
                 pilot['acc_before'] = self.acc.copy()
-                self.acc = sat(self.acc + (pilot['products'] >> shift), 18)
+                updated = sat(self.acc + (pilot['products'] >> shift), 18)
+                self.acc = np.where(enabled, updated, self.acc)
                 pilot['acc_after'] = self.acc.copy()
                 pilot['applied'] = True
                 changed = True
diff -ruN base/model/test_meq_model.py work/model/test_meq_model.py
--- base/model/test_meq_model.py
+++ work/model/test_meq_model.py
@@ -55,8 +55,11 @@
     return out
 
 
-def beat_domain_reference(beats, marker_beat, delay, config, seq_words, lms):
-    """Full-rate reference in valid-beat time: update of strobe P is in force from beat P + 6."""
+def beat_domain_reference(beats, marker_beat, delay, config, seq_words, lms, hold=0):
+    """Full-rate reference in valid-beat time: update of strobe P is in force from beat P + 6.
+
+    Lane c takes no update when bit c of hold is set.
+    """
     out_shift, mf_shift, amplitude, mu = config
     lag = mm.lag_of(N, delay)
     stream = [[] for _ in range(4)]
@@ -94,6 +97,8 @@
             def update(acc, errors=errors, n=n):
                 new = acc.copy()
                 for c in range(4):
+                    if (hold >> c) & 1:
+                        continue
                     for r in range(4):
                         for t in range(N):
                             m = 2 * n - t
@@ -122,7 +127,7 @@
 
 def check_registers():
     regs = mm.Registers(N)
-    assert regs.read(0x000) == 0x4D510007
+    assert regs.read(0x000) == 0x4D510107, 'ID: metal revision 1 in bits 15:8'
     assert regs.read(0x002) == 0x408006
     assert regs.delay == 3
     regs.write(0x002, 0x408016)
@@ -137,7 +142,25 @@
     assert regs.read(0x003) == 0x1234
 
 
-def run_case(delay, seed, lms):
+def check_ctrl():
+    regs = mm.Registers(N)
+    assert regs.read(0x001) == 0 and regs.lms_hold == 0
+    regs.write(0x001, 0xFFFFFFFF)
+    assert regs.read(0x001) == 0x3F, 'CTRL keeps bits 5:2 and drops the unlisted ones'
+    for value in range(64):
+        regs.write(0x001, value | 0xFFFFFFC0)
+        assert regs.read(0x001) == value
+        assert regs.train_en == value & 1 and regs.lms_en == (value >> 1) & 1
+        assert regs.lms_hold == value >> 2
+        for lane in range(4):
+            expected = (value >> 1) & 1 and not (value >> (2 + lane)) & 1
+            assert regs.lane_lms_en(lane) == int(expected), (value, lane)
+    regs.write(0x001, 0x3C)
+    regs.reset()
+    assert regs.read(0x001) == 0, 'core reset clears lms_hold'
+
+
+def run_case(delay, seed, lms, hold=0):
     rng = np.random.default_rng(seed)
     words = [int(w) for w in rng.integers(0, 1 << 32, 256, dtype=np.uint64)]
     reset_cycles = 10
@@ -163,13 +186,13 @@
     eq_cfg = out_shift | ((lag & 0x1F) << 4) | (mf_shift << 12) | (amplitude << 16)
     mu_word = mu[0] | (mu[1] << 4) | (mu[2] << 8) | (mu[3] << 12)
     land = reset_cycles + 4 + 2
-    writes = [(land, 'w', 0x001, 1 | (2 if lms else 0), 0), (land, 'w', 0x002, eq_cfg, 1),
+    writes = [(land, 'w', 0x001, 1 | (2 if lms else 0) | (hold << 2), 0), (land, 'w', 0x002, eq_cfg, 1),
               (land, 'w', 0x003, mu_word, 2)]
     model = mm.SliceModel(N, words).run(rst_n, valid, frame, data, writes)
 
     reference, commit = beat_domain_reference(list(samples), marker_beat, delay,
                                               (out_shift, mf_shift, amplitude, mu),
-                                              words, lms)
+                                              words, lms, hold)
     assert model.commits and model.commits[0]['edge'] == commit + start
     for b in range(beats):
         expected = 0
@@ -179,16 +202,27 @@
         got = model.eq_data[start + b + 7]
         assert model.eq_valid[start + b + 7] == 1
         if got != expected:
-            raise AssertionError(f'D={delay} lms={lms} beat {b}: {got:032x} != {expected:032x}')
+            raise AssertionError(f'D={delay} lms={lms} hold={hold} beat {b}: {got:032x} != {expected:032x}')
         frame_mark = model.eq_frame[start + b + 7]
         assert frame_mark == (1 if b == marker_beat + delay // 4 else 0)
+    # after the commit a held lane keeps the committed taps and every other lane moves
+    commit_edge = model.commits[0]['edge']
+    committed = model.commits[0]['taps'] << 8
+    final = model.state_at(model.tap_history, total)
+    for c in range(4):
+        if (hold >> c) & 1 or not lms:
+            assert np.array_equal(final[c], committed[c]), f'lane {c} moved'
+            assert all(np.array_equal(acc[c], committed[c])
+                       for edge, acc in model.tap_history if edge >= commit_edge)
+        else:
+            assert not np.array_equal(final[c], committed[c]), f'lane {c} did not track'
     applied = sum(1 for p in model.pilots if p.get('applied'))
     return applied
 
 
 def check_registers_even():
     regs = mm.Registers(8)
-    assert regs.read(0x000) == 0x4D510008
+    assert regs.read(0x000) == 0x4D510108
     assert regs.delay == 4 and regs.lag == 1
     regs.write(0x002, 0x408000)
     assert regs.lag == 1, 'even lag_offset must be ignored at N = 8'
@@ -201,12 +235,18 @@
     check_prbs()
     check_registers()
     check_registers_even()
+    check_ctrl()
     for N in (7, 8):
         for delay, seed in ((0, 1), (3, 2), (4, 3), (7, 4)):
             run_case(delay, seed, lms=False)
         for delay, seed in ((2, 5), (5, 6)):
             applied = run_case(delay, seed, lms=True)
             assert applied > 20
+        # one lane held, two lanes held, and all four held with lms_en at 1
+        for delay, seed, hold in ((1, 7, 0b0001), (6, 8, 0b1000), (3, 9, 0b0110)):
+            applied = run_case(delay, seed, lms=True, hold=hold)
+            assert applied > 20
+        assert run_case(4, 10, lms=True, hold=0b1111) == 0
     print('model checks pass')
     return 0
 
diff -ruN base/rtl/meq_metal_rev.sv work/rtl/meq_metal_rev.sv
--- base/rtl/meq_metal_rev.sv
+++ work/rtl/meq_metal_rev.sv
@@ -17,6 +17,7 @@
     (* keep *) TIELOx1_ASAP7_75t_L u_low  (.L (low[i]));
   end
 
-  assign revision = low;
+  // Metal revision 1: bit 0 moved to its high tie by the first metal-only change
+  assign revision = {low[7:1], high[0]};
 
 endmodule
diff -ruN base/rtl/meq_slice.sv work/rtl/meq_slice.sv
--- base/rtl/meq_slice.sv
+++ work/rtl/meq_slice.sv
@@ -81,6 +81,8 @@
   // Configuration
   logic                 train_en;
   logic                 lms_en;
+  logic [3:0]           lms_hold;
+  logic [3:0]           lane_lms_en;
   logic [3:0]           out_shift;
   logic [3:0]           mf_shift;
   logic [6:0]           pilot_amp;
@@ -172,7 +174,7 @@
     .cfg_pilot_slot (delay[1:0]),
     .cfg_pilot_amp  (pilot_amp),
     .cfg_mu         (mu[3:0]),
-    .cfg_lms_en     (lms_en),
+    .cfg_lms_en     (lane_lms_en[0]),
     .tl_valid       (tl_valid),
     .tl_index       (tl_index),
     .tl_data        (tl_data[9:0]),
@@ -196,7 +198,7 @@
     .cfg_pilot_slot (delay[1:0]),
     .cfg_pilot_amp  (pilot_amp),
     .cfg_mu         (mu[7:4]),
-    .cfg_lms_en     (lms_en),
+    .cfg_lms_en     (lane_lms_en[1]),
     .tl_valid       (tl_valid),
     .tl_index       (tl_index),
     .tl_data        (tl_data[19:10]),
@@ -220,7 +222,7 @@
     .cfg_pilot_slot (delay[1:0]),
     .cfg_pilot_amp  (pilot_amp),
     .cfg_mu         (mu[11:8]),
-    .cfg_lms_en     (lms_en),
+    .cfg_lms_en     (lane_lms_en[2]),
     .tl_valid       (tl_valid),
     .tl_index       (tl_index),
     .tl_data        (tl_data[29:20]),
@@ -244,7 +246,7 @@
     .cfg_pilot_slot (delay[1:0]),
     .cfg_pilot_amp  (pilot_amp),
     .cfg_mu         (mu[15:12]),
-    .cfg_lms_en     (lms_en),
+    .cfg_lms_en     (lane_lms_en[3]),
     .tl_valid       (tl_valid),
     .tl_index       (tl_index),
     .tl_data        (tl_data[39:30]),
@@ -304,6 +306,9 @@
   // Registers and register port
   // ==========================================================================
 
+  // Each lane's LMS enable: the common enable, unless the host holds that lane's taps
+  assign lane_lms_en = {4{lms_en}} & ~lms_hold;
+
   meq_slice_csr u_csr (
     .clk          (clk),
     .reset        (core_reset[2]),
@@ -318,6 +323,7 @@
     .trn_drop     (trn_drop),
     .train_en     (train_en),
     .lms_en       (lms_en),
+    .lms_hold     (lms_hold),
     .out_shift    (out_shift),
     .mf_shift     (mf_shift),
     .pilot_amp    (pilot_amp),
diff -ruN base/rtl/meq_slice_csr.sv work/rtl/meq_slice_csr.sv
--- base/rtl/meq_slice_csr.sv
+++ work/rtl/meq_slice_csr.sv
@@ -24,6 +24,7 @@
   // Configuration
   output logic        train_en,
   output logic        lms_en,
+  output logic [3:0]  lms_hold,
   output logic [3:0]  out_shift,
   output logic [3:0]  mf_shift,
   output logic [6:0]  pilot_amp,
@@ -81,10 +82,12 @@
     if (reset) begin
       train_en <= 1'b0;
       lms_en   <= 1'b0;
+      lms_hold <= 4'd0;
     end
     else if (write & (address == ADDR_CTRL)) begin
       train_en <= write_data[0];
       lms_en   <= write_data[1];
+      lms_hold <= write_data[5:2];
     end
   end
 
@@ -191,7 +194,7 @@
   always_ff @(posedge clk) begin
     case (address)
       ADDR_ID:      read_data <= ID_VALUE | {16'd0, metal_revision, 8'd0};
-      ADDR_CTRL:    read_data <= {30'd0, lms_en, train_en};
+      ADDR_CTRL:    read_data <= {26'd0, lms_hold, lms_en, train_en};
       ADDR_EQ_CFG:  read_data <= {9'd0, pilot_amp, mf_shift, 3'd0, lag_offset, out_shift};
       ADDR_MU:      read_data <= {16'd0, mu};
       ADDR_BLOCKS:  read_data <= {16'd0, blocks};
diff -ruN base/tb/meq_slice_tb.sv work/tb/meq_slice_tb.sv
--- base/tb/meq_slice_tb.sv
+++ work/tb/meq_slice_tb.sv
@@ -205,6 +205,27 @@
       $display("MISMATCH cycle %0d: %s", cycle, text);
   endtask
 
+  // Output data mismatches per component c (eq_data bits 32c + 31..32c), with the first
+  // cycle of each, so that a fault in one lane can be told apart after the report limit
+  int unsigned comp_errors [4];
+  int unsigned comp_first  [4];
+
+  initial begin
+    for (int c = 0; c < 4; c++) begin
+      comp_errors[c] = 0;
+      comp_first[c]  = 0;
+    end
+  end
+
+  task automatic count_components(input logic [127:0] want);
+    for (int c = 0; c < 4; c++)
+      if (eq_data[32 * c +: 32] !== want[32 * c +: 32]) begin
+        if (comp_errors[c] == 0)
+          comp_first[c] = cycle;
+        comp_errors[c]++;
+      end
+  endtask
+
   task automatic drive(input logic [215:0] word);
     stim_rst_n <= word[194];
     smp_valid  <= word[193];
@@ -246,9 +267,11 @@
     alt_match  = use_alt && other[130] && eq_valid === other[129] && eq_frame === other[128]
                  && eq_data === other[127:0];
     if (!use_alt) begin
-      if (!main_match)
+      if (!main_match) begin
         mismatch($sformatf("eq_valid %b eq_frame %b eq_data %032h, expected %b %b %032h",
                            eq_valid, eq_frame, eq_data, want[129], want[128], want[127:0]));
+        count_components(want[127:0]);
+      end
       return;
     end
     main_ok = main_ok && main_match;
@@ -446,6 +469,10 @@
         $display("updates seen at the ports: %0d pilot, %0d training", pilot_seen, training_seen);
       end
     end
+    for (int c = 0; c < 4; c++)
+      if (comp_errors[c] != 0)
+        $display("component %0d: %0d output data mismatches, the first at cycle %0d", c, comp_errors[c],
+                 comp_first[c]);
     if (errors + port_errors == 0)
       $display("BENCH PASS");
     else begin
diff -ruN base/tb/meq_tb_port.sv work/tb/meq_tb_port.sv
--- base/tb/meq_tb_port.sv
+++ work/tb/meq_tb_port.sv
@@ -47,6 +47,10 @@
   int           allowed_count;
   logic [31:0]  allowed [8];
 
+  // Tap readback mismatches per lane, with the first operation of each
+  int unsigned  tap_errors [4] = '{default: 0};
+  int unsigned  tap_first  [4] = '{default: 0};
+
   // Monitor state
   logic [31:0]  rdata_seen;
   logic         reset_window;
@@ -181,13 +185,22 @@
   task automatic do_write_read();
     logic [31:0] rdata;
     bit          ok;
+    logic [1:0]  lane;
     access(kind == OP_WRITE, addr, wdata, rdata, ok);
     if (!ok)
       return;
     if (kind == OP_WRITE && rdata !== 32'h0)
       fail($sformatf("write returned rp_rdata %08h", rdata));
-    if (kind == OP_READ && allowed_count > 0 && !is_allowed(rdata))
+    if (kind == OP_READ && allowed_count > 0 && !is_allowed(rdata)) begin
       fail($sformatf("read %08h, allowed%s", rdata, allowed_text()));
+      // tap readback window 0x200-0x27F: lane c in address bits 6:5
+      if (addr[9:7] == 3'b100) begin
+        lane = addr[6:5];
+        if (tap_errors[lane] == 0)
+          tap_first[lane] = op_index;
+        tap_errors[lane]++;
+      end
+    end
   endtask
 
   task automatic do_write_rp_reset();
@@ -356,6 +369,9 @@
       if (cycle > finish)
         fail($sformatf("completed at cycle %0d, after the end of its window at %0d", cycle, finish));
     end
+    for (int c = 0; c < 4; c++)
+      if (tap_errors[c] != 0)
+        $display("lane %0d: %0d tap readback mismatches, the first at port op %0d", c, tap_errors[c], tap_first[c]);
     pending_start = 32'hFFFF_FFFF;
     done = 1;
   end
diff -ruN base/tests/cases/gen_cases.py work/tests/cases/gen_cases.py
--- base/tests/cases/gen_cases.py
+++ work/tests/cases/gen_cases.py
@@ -52,6 +52,9 @@
 
 N = read_n_taps()
 
+# ID worked out by hand: block code 0x4D51, metal revision 1, tap count N
+ID_VALUE = 0x4D510000 | (1 << 8) | N
+
 
 def eq_cfg_word(out_shift, delay, mf_shift, amplitude, n_taps=N):
     lag = mm.lag_of(n_taps, delay)
@@ -148,6 +151,10 @@
         self.frame_signs = []
         self.sequence = [None] * 256
         self.counts = []
+        self.hold_steps = []
+        self.mid_frame = []
+        self.held_commits = []
+        self.port_holds = []
         self.zero = np.zeros((4, 8), dtype=np.int64)
 
     @property
@@ -223,6 +230,10 @@
         """A bound read whose model value must equal a count worked out by hand."""
         self.counts.append((self.read(addr), value))
 
+    def read_expect(self, addr, value):
+        """A bound read whose model value must equal a value worked out by hand."""
+        self.counts.append((self.read(addr), value))
+
     def load_sequence(self, words):
         for b, word in enumerate(words):
             self.write(0x100 + b, word)
@@ -262,6 +273,7 @@
             elif op['kind'] == OP_READ and op['bound'] and op['allowed'] is None:
                 accesses.append((op['landing'], 'r', op['addr'], 0, index))
 
+        self.accesses = accesses
         self.model = self.simulate(accesses)
         if alt_mu is not None:
             alt_accesses = [a if a[4] != alt_mu['op'] else (alt_mu['landing'],) + a[1:] for a in accesses]
@@ -499,8 +511,10 @@
     case = Case('registers', 12)
     case.start()
 
-    # reset values and identity
-    for addr in range(8):
+    # reset values and identity; ID bits 15:8 read metal revision 1
+    case.read_expect(mm.ADDR_ID, ID_VALUE)
+    case.read_expect(mm.ADDR_CTRL, 0)
+    for addr in range(2, 8):
         case.read(addr)
     case.sync()
 
@@ -528,6 +542,14 @@
     case.read(mm.ADDR_MU)
     case.sync()
 
+    # CTRL lms_hold[3:0] in bits 5:2 reads back as written: each bit alone, mixed patterns,
+    # and bits 31:6, which are dropped; ID still reads metal revision 1
+    for value in (0x04, 0x08, 0x10, 0x20, 0x3C, 0x29, 0x16, 0xFFFFFFC3, 0x3F, 0x00):
+        case.write(mm.ADDR_CTRL, value)
+        case.read_expect(mm.ADDR_CTRL, value & 0x3F)
+    case.read_expect(mm.ADDR_ID, ID_VALUE)
+    case.sync()
+
     # unmapped addresses read 0 and ignore writes
     for addr in (0x008, 0x011, 0x0FF, 0x280, 0x2FF, 0x300, 0x3FF):
         case.write(addr, 0xFFFFFFFF)
@@ -627,10 +649,76 @@
         case.sync()
         case.read_taps(lanes=[group, 3 - group], indices=range(0, 4 * N, 2))
         case.sync()
+
+    # lms_hold: each lane held in turn, then two at once, while the channel turns. One frame
+    # per step, since CTRL changes between frames; 16 pilots each. A held lane keeps its taps
+    # (all read back) and its output component uses them; the other lanes track (every third
+    # tap read back). Outputs are checked on every cycle as in the rest of the run.
+    for step, hold in enumerate(HOLD_STEPS):
+        ctrl = 2 | (hold << 2)
+        op = case.write(mm.ADDR_CTRL, ctrl)
+        case.read_expect(mm.ADDR_CTRL, ctrl)
+        case.sync()
+        channel.set_angle(0.5 + 0.1 * (step + 1))
+        first = case.now
+        signal_frames(case, channel, [HOLD_FRAME], sequence)
+        case.idle(20)
+        last = case.sync()
+        case.hold_steps.append({'hold': hold, 'op': op, 'first': first, 'last': last})
+        for lane in range(4):
+            held = (hold >> lane) & 1
+            case.read_taps(lanes=[lane], indices=range(4 * N) if held else hold_stride(lane))
+        case.sync()
+
+    # lms_hold written twice within one frame while beats flow, each write setting some lanes
+    # and clearing others. The beats between the strobe of a segment's last pilot and the next
+    # pilot are spread out, so that no update is written while a write may land.
+    ctrl = 2 | (MID_FRAME_HOLDS[0] << 2)
+    case.write(mm.ADDR_CTRL, ctrl)
+    case.read_expect(mm.ADDR_CTRL, ctrl)
+    case.sync()
+    channel.set_angle(1.2)
+    strobes = [256 + 8 * (MID_FRAME_PILOTS * segment - 1) + 1 for segment in range(1, len(MID_FRAME_HOLDS))]
+    spread = {b: MID_FRAME_GAP for strobe in strobes for b in range(strobe + 1, strobe + 7)}
+    symbols = frame_symbols(case.rng, MID_FRAME_BEATS, mm.sequence_symbols(sequence))
+    first = case.beats(channel.samples(symbols), markers=(0,), gaps=spread)
+    previous = MID_FRAME_HOLDS[0]
+    for strobe, hold in zip(strobes, MID_FRAME_HOLDS[1:]):
+        start = first[strobe] + 12
+        op = case.write(mm.ADDR_CTRL, 2 | (hold << 2), start=start, end=start + ACCESS_CYCLES)
+        case.mid_frame.append({'hold': hold, 'previous': previous, 'op': op, 'next_pilot': first[strobe + 7]})
+        previous = hold
+    case.idle(20)
+    last = case.sync()
+    ends = [step['op']['start'] for step in case.mid_frame[1:]] + [last]
+    for step, end in zip(case.mid_frame, ends):
+        step['last'] = end
+    case.read_expect(mm.ADDR_CTRL, 2 | (MID_FRAME_HOLDS[-1] << 2))
+    case.read_taps()
+    case.sync()
     case.flags |= FLAG_ERRORS
     return case.finish()
 
 
+# Held lanes per step of the offsets run, and the frame length of a step: 256 training
+# beats without pilots, 16 pilots, and 4 beats so that the frame does not end on a pilot
+HOLD_STEPS = (0b0001, 0b0010, 0b0100, 0b1000, 0b1001)
+HOLD_FRAME = 256 + 8 * 16 + 4
+
+# Held lanes of the frame whose holds change within it, at its start and after each write.
+# The run's delay of 5 puts each strobe on the beat after its pilot. The gap of 32 idle
+# cycles before six beats leaves about 200 cycles between the strobes around a write.
+MID_FRAME_HOLDS  = (0b0100, 0b1001, 0b0010)
+MID_FRAME_PILOTS = 16
+MID_FRAME_BEATS  = 256 + 8 * MID_FRAME_PILOTS * len(MID_FRAME_HOLDS) + 4
+MID_FRAME_GAP    = 32
+
+
+def hold_stride(lane):
+    """Tap indices read back from a lane that tracks during a hold step."""
+    return range(lane % 3, 4 * N, 3)
+
+
 def case_commit_phase():
     case = Case('commit_phase', 14)
     delay = 2
@@ -651,9 +739,34 @@
         case.sync()
         case.read_taps(indices=range(phase % 4, 4 * N, 7))
         case.sync()
+
+    # training commits with lanes held, the last with all four: the commit loads a held lane's
+    # taps, which then stay to the end of the frame while the other lanes track on from theirs
+    for step, hold in enumerate(COMMIT_HOLDS):
+        ctrl = 3 | (hold << 2)
+        case.write(mm.ADDR_CTRL, ctrl)
+        case.read_expect(mm.ADDR_CTRL, ctrl)
+        case.sync()
+        channel.set_angle(1.25 + 0.3 * step)
+        first = case.now
+        symbols = frame_symbols(case.rng, COMMIT_HOLD_FRAME, seq_symbols)
+        case.beats(channel.samples(symbols), markers=(0,))
+        case.idle(20)
+        last = case.sync()
+        case.held_commits.append({'hold': hold, 'first': first, 'last': last})
+        for lane in range(4):
+            held = (hold >> lane) & 1
+            case.read_taps(lanes=[lane], indices=range(4 * N) if held else hold_stride(lane))
+        case.sync()
     return case.finish()
 
 
+# Held lanes per commit step of the commit_phase run. A frame of 700 beats leaves about
+# 17 pilots after its commit.
+COMMIT_HOLDS      = (0b0101, 0b1010, 0b1111)
+COMMIT_HOLD_FRAME = 700
+
+
 def case_markers():
     case = Case('markers', 15)
     sequence = [int(w) for w in case.rng.integers(0, 1 << 32, 256, dtype=np.uint64)]
@@ -796,12 +909,15 @@
     signal_frames(case, channel, [120], sequence)
     release = case.reset(17)
     case.idle(5)
-    case.write(mm.ADDR_CTRL, 1, start=release, end=release + ACCESS_CYCLES, landing=release + 40)
+    # lms_hold set with lms_en at 0 changes no traffic; the core reset below must clear it
+    case.write(mm.ADDR_CTRL, 0x3D, start=release, end=release + ACCESS_CYCLES, landing=release + 40)
     case.beats(random_beats(case, 650), markers=(0,))
     case.reset(17)
     case.idle(30)
     case.sync()
-    for addr in range(8):
+    case.read_expect(mm.ADDR_ID, ID_VALUE)
+    case.read_expect(mm.ADDR_CTRL, 0)
+    for addr in range(2, 8):
         case.read(addr)
     case.read(0x100 + 7)
     case.read(0x100 + 200)
@@ -845,9 +961,38 @@
         case.read(addr)
     case.read_taps()
     case.sync()
+
+    # register port resets with lanes held, one in quiet time and two during the pilots of the
+    # next frame: CTRL keeps its hold bits, the held lanes keep their taps, the others track
+    ctrl = 2 | (PORT_RESET_HOLD << 2)
+    op = case.write(mm.ADDR_CTRL, ctrl)
+    case.read_expect(mm.ADDR_CTRL, ctrl)
+    case.sync()
+    case.op(OP_RP_RESET, model=False)
+    case.read_expect(mm.ADDR_CTRL, ctrl)
+    case.sync()
+    channel.set_angle(0.9)
+    first = case.now
+    starts, _ = signal_frames(case, channel, [PORT_RESET_FRAME], sequence)
+    for at in (starts[0] + 300, starts[0] + 460):
+        case.op(OP_RP_RESET, start=at, end=at + ACCESS_CYCLES, model=False)
+    case.idle(20)
+    last = case.sync()
+    case.port_holds.append({'hold': PORT_RESET_HOLD, 'op': op, 'first': first, 'last': last})
+    case.read_expect(mm.ADDR_CTRL, ctrl)
+    for lane in range(4):
+        held = (PORT_RESET_HOLD >> lane) & 1
+        case.read_taps(lanes=[lane], indices=range(4 * N) if held else hold_stride(lane))
+    case.sync()
     return case.finish()
 
 
+# Held lanes across the register port resets of the reset_port run, and the frame they
+# span: 256 training beats and 40 pilots, with training off
+PORT_RESET_HOLD  = 0b0110
+PORT_RESET_FRAME = 256 + 8 * 40 + 4
+
+
 def case_reset_transfer():
     case = Case('reset_transfer', 19)
     case.start()
@@ -1098,15 +1243,22 @@
             for c in range(4):
                 value = mm.signed(data >> (32 * c + 8 * slot), 8)
                 assert (value < 0) == bool((signs >> c) & 1), (out_cycle, c, value)
+        assert len(case.hold_steps) == len(HOLD_STEPS)
+        check_hold_steps(case, case.hold_steps)
+        check_mid_frame(case)
     if name == 'commit_phase':
         phases = set()
-        for commit in model.commits:
+        for commit in model.commits[:8]:
             cancelled = [p for p in model.pilots if p['cancelled'] == commit['edge']]
             strobes = [p['strobe_cycle'] for p in model.pilots
                        if commit['edge'] - 8 <= p.get('strobe_cycle', -99) < commit['edge']]
             phases.add(tuple(commit['edge'] - s for s in strobes))
             assert len(cancelled) <= 1
-        assert len(model.commits) == 8 and len(phases) == 8, phases
+        assert len(model.commits) == 8 + len(COMMIT_HOLDS) and len(phases) == 8, phases
+        check_held_commits(case)
+    if name == 'reset_port':
+        assert len(case.port_holds) == 1
+        check_hold_steps(case, case.port_holds)
     if name == 'markers':
         assert len(model.drops) >= 2, model.drops
     if name == 'seq_wait':
@@ -1115,5 +1267,110 @@
         assert len(model.passes) == 256 and len(model.commits) == 256, (len(model.passes), len(model.commits))
 
 
+def check_hold_steps(case, steps):
+    """Each hold step: the held lanes keep their taps, the others move in the taps read back,
+    and a slice that ignored that step's lms_hold would differ in the held lanes' tap reads
+    and output components."""
+    model = case.model
+    for step in steps:
+        hold, first, last = step['hold'], step['first'], step['last']
+        before = model.state_at(model.tap_history, first)
+        after = model.state_at(model.tap_history, last)
+        index = case.ops.index(step['op'])
+        masked = [a if a[4] != index else a[:3] + (a[3] & 0x3,) + a[4:] for a in case.accesses]
+        assert masked != case.accesses
+        free = case.simulate(masked)
+        free_after = free.state_at(free.tap_history, last)
+        summary = []
+        for lane in range(4):
+            if (hold >> lane) & 1:
+                assert np.array_equal(before[lane], after[lane]), (hold, lane)
+                reads = int(np.sum((after[lane] >> 8) != (free_after[lane] >> 8)))
+                outputs = component_differences(model, free, lane, first, last)
+                assert reads > 0 and outputs > 0, (hold, lane, reads, outputs)
+                summary.append(f'lane {lane} held: {reads} taps, {outputs} outputs differ if not held')
+            else:
+                moved = (after[lane] >> 8).reshape(-1) != (before[lane] >> 8).reshape(-1)
+                count = int(np.sum(moved[list(hold_stride(lane))]))
+                assert count > 0, (hold, lane)
+                summary.append(f'lane {lane} {count} taps read moved')
+        print(f'  hold {hold:04b}, cycles {first} to {last}: ' + ', '.join(summary))
+
+
+def component_differences(model, other, lane, first, last):
+    """Output cycles from first to last whose component of the lane differs between two models."""
+    return sum(1 for c in range(first, last + 1)
+               if (model.eq_data[c] >> (32 * lane)) & 0xFFFFFFFF != (other.eq_data[c] >> (32 * lane)) & 0xFFFFFFFF)
+
+
+def check_mid_frame(case):
+    """Each write within the frame lands where no update is written. From it to the next write
+    the lanes it holds keep their taps and the others move, and a slice that missed it would
+    differ in the taps and output components of every lane whose bit it changed."""
+    model = case.model
+    assert len(case.mid_frame) == len(MID_FRAME_HOLDS) - 1
+    for step in case.mid_frame:
+        op, hold, previous = step['op'], step['hold'], step['previous']
+        written = [edge for edge, _ in model.tap_history if op['start'] - 1 <= edge <= op['end'] + 8]
+        assert not written and step['next_pilot'] > op['end'] + 8, (op['start'], op['end'], written)
+        first, last = op['end'], step['last']
+        before = model.state_at(model.tap_history, first)
+        after = model.state_at(model.tap_history, last)
+        index = case.ops.index(op)
+        missed = case.simulate([a for a in case.accesses if a[4] != index])
+        missed_after = missed.state_at(missed.tap_history, last)
+        summary = []
+        for lane in range(4):
+            held = (hold >> lane) & 1
+            if held:
+                assert np.array_equal(before[lane], after[lane]), (hold, lane)
+            else:
+                assert not np.array_equal(before[lane] >> 8, after[lane] >> 8), (hold, lane)
+            if ((hold ^ previous) >> lane) & 1:
+                reads = int(np.sum((after[lane] >> 8) != (missed_after[lane] >> 8)))
+                outputs = component_differences(model, missed, lane, first, last + 10)
+                assert reads > 0 and outputs > 0, (hold, lane, reads, outputs)
+                change = 'set' if held else 'cleared'
+                summary.append(f'lane {lane} {change}: {reads} taps, {outputs} outputs differ if missed')
+        print(f'  hold {previous:04b} to {hold:04b} within the frame, write at cycles {op["start"]} to '
+              f'{op["end"]}: ' + ', '.join(summary))
+
+
+def check_held_commits(case):
+    """Each commit step: the frame's one commit loads every lane, a held lane keeps the loaded
+    taps to the end of the frame, and a slice that skipped the commit in the held lanes would
+    differ in their tap reads and output components. The other lanes move after the commit."""
+    model = case.model
+    assert len(case.held_commits) == len(COMMIT_HOLDS)
+    for step in case.held_commits:
+        hold, first, last = step['hold'], step['first'], step['last']
+        commits = [c for c in model.commits if first <= c['edge'] <= last]
+        assert len(commits) == 1, (hold, len(commits))
+        commit = commits[0]
+        loaded = commit['taps'] << 8
+        kept = commit['acc_before']
+        after = model.state_at(model.tap_history, last)
+        beats = [b for c, b in model.beats_by_cycle.items() if commit['edge'] < c <= last and b.y is not None]
+        out_shift = model.state_at(model.reg_history, commit['edge'])[mm.ADDR_EQ_CFG] & 0xF
+        summary = []
+        for lane in range(4):
+            if (hold >> lane) & 1:
+                assert np.array_equal(after[lane], loaded[lane]), (hold, lane)
+                reads = int(np.sum((loaded[lane] >> 8) != (kept[lane] >> 8)))
+                outputs = sum(1 for b in beats
+                              if not np.array_equal(b.y[lane], mm.equalize(kept, b.windows, out_shift)[lane]))
+                assert reads > 0 and outputs > 0, (hold, lane, reads, outputs)
+                summary.append(f'lane {lane} held: {reads} taps, {outputs} beats differ without the commit')
+            else:
+                count = int(np.sum((after[lane] >> 8) != (loaded[lane] >> 8)))
+                assert count > 0, (hold, lane)
+                summary.append(f'lane {lane} {count} taps moved after the commit')
+        applied = sum(1 for p in model.pilots if p.get('applied') and first <= p['write_edge'] <= last)
+        if hold == 0b1111:
+            assert applied == 0, applied
+        print(f'  hold {hold:04b}, commit at cycle {commit["edge"]}, {applied} updates applied: '
+              + ', '.join(summary))
+
+
 if __name__ == '__main__':
     sys.exit(main(sys.argv[1:]))
