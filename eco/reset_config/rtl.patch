diff -ruN a/model/dec_model.py b/model/dec_model.py
--- a/model/dec_model.py
+++ b/model/dec_model.py
@@ -5,7 +5,7 @@
 SLOTS = 8
 RECORD_BITS = 160
 DEFAULT_FAST_DEPTH = 6
-RESET_CONFIG = 0b101
+RESET_CONFIG = 0b000
 RESET_MARKER = "reset"
 
 CFG_MODE64 = 1
diff -ruN a/rtl/dec_window_in.sv b/rtl/dec_window_in.sv
--- a/rtl/dec_window_in.sv
+++ b/rtl/dec_window_in.sv
@@ -77,11 +77,14 @@
     end
 
     // configuration
+    // compatibility mode with REX2 and EVEX off, set here and not in dec_pkg so that the tile's
+    // sources stay as released
+    localparam logic [2:0] CONFIG_RESET = 3'b000;
     logic [2:0] config_q;
 
     always_ff @(posedge clk) begin
         if (!rst_n_q) begin
-            config_q <= CFG_RESET;
+            config_q <= CONFIG_RESET;
         end else if (s0_config_q) begin
             config_q <= s0_bytes_q[2:0];
         end
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -35,11 +35,16 @@
 class Run:
     """Items of one run, built window by window from a contiguous instruction stream."""
 
-    def __init__(self, name, fast_depth):
+    def __init__(self, name, fast_depth, restore=MODE64):
         self.name = name
         self.fast_depth = fast_depth
         self.rng = random.Random(zlib.crc32(name.encode()))
-        self.cfg = model.RESET_CONFIG
+        # Runs that were written for 64-bit decode out of reset get a packet of it ahead of their first window after
+        # power-up and after each reset. The packet is made without noise, so that it draws nothing from the
+        # generator and every later byte stays as released.
+        self.restore = restore
+        self.restore_due = restore is not None
+        self.cfg = model.RESET_CONFIG if restore is None else restore
         self.items = []
         self.lines = []
         self.data = bytearray()
@@ -85,10 +90,18 @@
         if self.data:
             self.filler(model.WINDOW_BYTES - len(self.data))
 
+    def pad(self):
+        # zeros in place of filler, which draws from the generator
+        if self.data:
+            self.data += bytes(self.room())
+            self.emit_window()
+
     def room(self):
         return model.WINDOW_BYTES - len(self.data)
 
     def emit_window(self):
+        if self.restore_due:
+            self._packet(self.restore, noise=False)
         data = bytes(self.data)
         self.items.append(("window", data, self.start, self.end))
         self.lines.append((self.end << 576) | (self.start << 512) | int.from_bytes(data, "little"))
@@ -110,6 +123,9 @@
 
     def config(self, cfg, noise=True):
         self._before_item()
+        self._packet(cfg, noise)
+
+    def _packet(self, cfg, noise):
         packet = bytearray(self.rng.randrange(256) for _ in range(64)) if noise else bytearray(64)
         packet[0] = (packet[0] & 0xF8) | cfg
         start = self.rng.getrandbits(64) if noise else 0
@@ -117,12 +133,14 @@
         self.items.append(("config", cfg))
         self.lines.append((1 << 642) | (end << 576) | (start << 512) | int.from_bytes(packet, "little"))
         self.cfg = cfg
+        self.restore_due = False
 
     def reset(self, cycles):
         self._before_item()
         self.items.append(("reset", cycles))
         self.lines.append((2 << 642) | cycles)
-        self.cfg = model.RESET_CONFIG
+        self.cfg = model.RESET_CONFIG if self.restore is None else self.restore
+        self.restore_due = self.restore is not None
 
     # output
 
@@ -338,7 +356,7 @@
 
 
 def run_evex15(run, windows):
-    while len(run.items) < windows:
+    while sum(1 for item in run.items if item[0] == "window") < windows:
         run.instruction(evex15_instruction(run.rng), expect_exc=model.EXC_NONE)
 
 
@@ -597,6 +615,76 @@
         run.close()
 
 
+# Bytes that decode otherwise in the reset configuration than in 64-bit mode, a window each, with the exception that
+# every instruction in them gives in the reset configuration. The windows are even in number, so that the records
+# after them keep their group parity.
+RESET_WINDOWS = (
+    # DEC and ADD, EVEX with EVEX disabled
+    (("48 01 C8", model.EXC_NONE),
+     ("62 F1 7C 48 58 C1", model.EXC_UD),
+     ("62 F1 7C 48 58 44 24 01", model.EXC_UD)),
+    # BOUND
+    (("62 05 78 56 34 12", model.EXC_NONE),
+     ("62 44 24 08", model.EXC_NONE),
+     ("62 86 78 56 34 12", model.EXC_NONE)),
+    # VEX, LES and LDS
+    (("C4 E2 79 18 C1", model.EXC_NONE),
+     ("C4 03", model.EXC_NONE),
+     ("C4 84 24 78 56 34 12", model.EXC_NONE),
+     ("C5 F8 58 C1", model.EXC_NONE),
+     ("C5 06", model.EXC_NONE),
+     ("C5 46 08", model.EXC_NONE)),
+    # AAD, addresses of 32 and 16 bits
+    (("D5 0A", model.EXC_NONE),
+     ("A0 78 56 34 12", model.EXC_NONE),
+     ("67 A0 34 12", model.EXC_NONE),
+     ("67 8B 46 08", model.EXC_NONE),
+     ("67 01 06 34 12", model.EXC_NONE)),
+)
+
+
+def reset_bytes(run):
+    """RESET_WINDOWS cut into instructions by the size rules of the current configuration, the last one padded with
+    zeros, and each window closed with zeros."""
+    for cases in RESET_WINDOWS:
+        for text, exception in cases:
+            code = bytes.fromhex(text)
+            while code:
+                length, _ = model.instruction_length(code, run.cfg, run.fast_depth)
+                code += bytes(max(length - len(code), 0))
+                run.instruction(code[:length], expect_exc=exception if run.cfg == model.RESET_CONFIG else None)
+                code = code[length:]
+        run.pad()
+
+
+def reset_with_carry(run):
+    """A reset right after the window that opens a carried instruction, so that it falls with that window in S1 and
+    the carried bytes arrive after it."""
+    store = bytes.fromhex("48 C7 84 24 78 56 34 12 EF BE AD DE")
+    for _ in range(4):
+        run.instruction(store)
+    run.instruction(bytes.fromhex("48 C7 C0 78 56 34 12"))
+    run.instruction(b"\x90")
+    run.instruction(store)
+    run.reset(2)
+
+
+def run_config_reset(run):
+    # out of power-up, then the released run behind its packet
+    reset_bytes(run)
+    run.config(MODE64, noise=False)
+    run_config(run)
+
+    # after a reset within the run
+    reset_with_carry(run)
+    reset_bytes(run)
+
+    # controls, which decode alike whatever the reset configuration
+    for cfg in (MODE64, model.RESET_CONFIG):
+        run.config(cfg, noise=False)
+        reset_bytes(run)
+
+
 def run_prefix(run):
     rng = run.rng
     depth = run.fast_depth
@@ -903,7 +991,7 @@
 
 
 def generate(name, fast_depth, sizes):
-    run = Run(name, fast_depth)
+    run = Run(name, fast_depth, restore=None if name == "config" else MODE64)
     if name == "virus":
         run_virus(run, sizes["virus"])
         check_virus(run)
@@ -913,6 +1001,8 @@
         run_idle(run)
     elif name == "random":
         run_random(run, sizes["random"])
+    elif name == "config":
+        run_config_reset(run)
     else:
         globals()[f"run_{name}"](run)
     return run
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -254,7 +254,7 @@
         insn = bytes.fromhex("48 C7 84 24 78 56 34 12 EF BE AD DE")
         first = bytearray(b"\x90" * 64)
         first[58:] = insn[:6]
-        items = [("window", bytes(first), 1 << 58, 0),
+        items = [("config", MODE64), ("window", bytes(first), 1 << 58, 0),
                  ("window", insn[6:] + b"\x90" + bytes(57), 1 << 6, (1 << 5) | (1 << 6))]
         groups = self.summary(model.decode_stream(items))
         self.assertEqual(groups, [[(8, 12, 0, 0, 0), (20, 1, 0, 1, 0)]])
@@ -270,12 +270,67 @@
         self.assertEqual(self.summary(model.decode_stream(items)), [[(2, 0, 0, 1, 2)], [(14, 1, 1, 1, 0)]])
 
     def test_config_and_reset(self):
-        items = [("window", bytes(64), (1 << 60) | 1, 1), ("config", 0b100), ("window", bytes(64), 1, 1 | (1 << 3)),
+        items = [("window", bytes(64), (1 << 60) | 1, 1), ("config", MODE64), ("window", bytes(64), 1, 1 | (1 << 3)),
                  ("reset", 1), ("window", bytes(64), 1, 1)]
         output = model.decode_stream(items)
         self.assertEqual(self.summary(output), [[(14, 1, 0, 1, 0)], [(14, 1, 1, 1, 0)], "reset",
                                                 [(14, 1, 0, 1, 0)]])
-        self.assertEqual([model.render_record(g[0])["mode64"] for g in output if g != "reset"], [1, 0, 1])
+        self.assertEqual([model.render_record(g[0])["mode64"] for g in output if g != "reset"], [0, 1, 0])
+
+
+class ResetConfiguration(unittest.TestCase):
+
+    @staticmethod
+    def out_of_reset(*instructions):
+        data, start, end = window([bytes.fromhex(text) for text in instructions])
+        return [model.render_record(record) for record in model.decode_stream([("window", data, start, end)])[0]]
+
+    def check(self, instruction, **want):
+        got = self.out_of_reset(instruction)[0]
+        self.assertEqual({name: got[name] for name in want}, want, instruction)
+
+    def test_compatibility_mode_without_rex2_or_evex(self):
+        self.assertEqual(model.RESET_CONFIG, 0b000)
+        self.check("90", mode64=0, len=1)
+
+    def test_rex_byte_is_dec(self):
+        records = self.out_of_reset("48", "01 C8")
+        self.assertEqual([(fields["opcode"], fields["enc"], fields["w"], fields["len"]) for fields in records],
+                         [(0x48, 0, 0, 1), (0x01, 0, 0, 2)])
+
+    def test_evex_only_with_both_top_bits(self):
+        self.check("62 F1 7C 48 58 C1", enc=5, opcode=0x58, exc=1)
+        self.check("62 F1 7C 48 58 44 24 01", enc=5, opcode=0x58, exc=1)
+        self.check("62 05 78 56 34 12", enc=0, opcode=0x62, modrm=0x05, dsize=3, tail=0x12345678, exc=0)
+        self.check("62 44 24 08", enc=0, opcode=0x62, modrm=0x44, sib_p=1, dsize=1, exc=0)
+        self.check("62 86 78 56 34 12", enc=0, opcode=0x62, modrm=0x86, dsize=3, exc=0)
+
+    def test_vex_only_with_both_top_bits(self):
+        self.check("C4 E2 79 18 C1", enc=4, map=2, opcode=0x18, exc=0)
+        self.check("C4 03", enc=0, opcode=0xC4, modrm=0x03, exc=0)
+        self.check("C4 84 24 78 56 34 12", enc=0, opcode=0xC4, sib_p=1, dsize=3, exc=0)
+        self.check("C5 F8 58 C1", enc=3, map=1, opcode=0x58, exc=0)
+        self.check("C5 06", enc=0, opcode=0xC5, modrm=0x06, exc=0)
+        self.check("C5 46 08", enc=0, opcode=0xC5, dsize=1, exc=0)
+
+    def test_d5_is_aad(self):
+        self.check("D5 0A", enc=0, opcode=0xD5, isize=1, tail=0x0A, exc=0)
+
+    def test_addresses_of_32_and_16_bits(self):
+        self.check("A0 78 56 34 12", opcode=0xA0, dsize=3, tail=0x12345678, adsize=0)
+        self.check("67 A0 34 12", opcode=0xA0, dsize=2, tail=0x1234, adsize=1)
+        self.check("67 8B 46 08", opcode=0x8B, dsize=1, tail=0x08, adsize=1)
+        self.check("67 01 06 34 12", opcode=0x01, dsize=2, tail=0x1234, adsize=1)
+
+    def test_reset_within_a_stream(self):
+        data, start, end = window([bytes.fromhex(text) for text in ("48", "01 C8", "62 F1 7C 48 58 C1")])
+        items = [("window", data, start, end), ("config", MODE64), ("window", data, start, end), ("reset", 1),
+                 ("window", data, start, end)]
+        first, configured, marker, again = model.decode_stream(items)
+        self.assertEqual(marker, model.RESET_MARKER)
+        self.assertEqual(again, first)
+        self.assertEqual([model.render_record(record)["exc"] for record in first], [0, 0, 1])
+        self.assertEqual([model.render_record(record)["mode64"] for record in configured], [1, 1, 1])
 
 
 if __name__ == "__main__":
