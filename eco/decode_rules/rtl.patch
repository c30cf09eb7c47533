diff -ruN a/model/dec_model.py b/model/dec_model.py
--- a/model/dec_model.py
+++ b/model/dec_model.py
@@ -243,6 +243,8 @@
         aaa = n3 & 7
         undefined |= map_id not in (1, 2, 3, 5, 6)
         undefined |= not evex_enabled
+        # fixed payload bits: P0[3] is 0 and P1[2] is 1
+        undefined |= _bit(n1, 3) == 1 or _bit(n2, 2) == 0
     elif e == 0xD5 and mode64 and rex2_enabled:
         enc, map_id, opc_off = ENC_REX2, _bit(n1, 7), p + 2
         r4, x4, b4 = _bit(n1, 6), _bit(n1, 5), _bit(n1, 4)
@@ -264,6 +266,11 @@
             r3, x3, b3 = _bit(rex, 2), _bit(rex, 1), _bit(rex, 0)
         undefined |= e == 0xD5 and mode64 and not rex2_enabled
 
+    # registers 8 to 31 exist only in 64-bit mode
+    if not mode64:
+        b3 = r4 = 0
+        vvvv &= ~0x8
+
     vector = enc in (ENC_VEX2, ENC_VEX3, ENC_EVEX)
     if vector:
         undefined |= legacy_ud or rex is not None
@@ -296,28 +303,30 @@
 
     modrm = at(opc_off + 1) if modrm_p else 0
     mod, modrm_reg, rm = modrm >> 6, (modrm >> 3) & 7, modrm & 7
+    # MOV to and from CR and DR take the register form whatever mod holds
+    mod_form = 3 if not vector and map_id == 1 and 0x20 <= opcode <= 0x23 else mod
     sib_p = False
     displacement = 0
     riprel = 0
     if modrm_p:
         if address_bits == 16:
-            if mod == 0 and rm == 6:
+            if mod_form == 0 and rm == 6:
                 displacement = 2
-            elif mod == 1:
+            elif mod_form == 1:
                 displacement = 1
-            elif mod == 2:
+            elif mod_form == 2:
                 displacement = 2
-        elif mod != 3:
+        elif mod_form != 3:
             sib_p = rm == 4
-            if mod == 0 and rm == 5:
+            if mod_form == 0 and rm == 5:
                 displacement = 4
-            elif mod == 0 and sib_p and (at(opc_off + 2) & 7) == 5:
+            elif mod_form == 0 and sib_p and (at(opc_off + 2) & 7) == 5:
                 displacement = 4
-            elif mod == 1:
+            elif mod_form == 1:
                 displacement = 1
-            elif mod == 2:
+            elif mod_form == 2:
                 displacement = 4
-        riprel = int(mode64 and mod == 0 and rm == 5)
+        riprel = int(mode64 and mod_form == 0 and rm == 5)
     elif map_id == 0 and opcode in MAP0_MOFFS:
         displacement = address_bits // 8
     sib = at(opc_off + 2) if sib_p else 0
@@ -325,7 +334,10 @@
     # LOCK needs a memory operand
     undefined |= bool(lock) and (not modrm_p or mod == 3)
 
-    immediate = _immediate_size(map_id, opcode, opsize_bits, modrm_reg)
+    # near relative branches keep a 4-byte displacement in 64-bit mode
+    near_branch = (map_id == 0 and opcode in (0xE8, 0xE9)) or (map_id == 1 and 0x80 <= opcode <= 0x8F)
+    branch_bits = 32 if mode64 and near_branch and opsize_bits == 16 else opsize_bits
+    immediate = _immediate_size(map_id, opcode, branch_bits, modrm_reg)
 
     # register specifiers
     if enc == ENC_EVEX and modrm_p and mod == 3:
diff -ruN a/rtl/dec_format.sv b/rtl/dec_format.sv
--- a/rtl/dec_format.sv
+++ b/rtl/dec_format.sv
@@ -30,6 +30,9 @@
     logic [2:0] sib_base;
 
     logic vector;
+    logic register_only;
+    logic [1:0] mod_form;
+    logic near_branch;
     logic vex_zero;
     logic legacy_modrm;
     logic modrm_p;
@@ -177,8 +180,11 @@
     end
 
     // operand and address size
+    // Near relative branches keep a 4-byte displacement in 64-bit mode whatever opsize holds.
+    assign near_branch = ((prefix.map == 3'd0) & (opcode[7:1] == 7'b1110100))
+                       | ((prefix.map == 3'd1) & (opcode[7:4] == 4'h8));
     assign operand_64 = mode64 & prefix.w;
-    assign operand_16 = !operand_64 & prefix.opsize;
+    assign operand_16 = !operand_64 & prefix.opsize & !(mode64 & near_branch);
     assign address_64 = mode64 & !prefix.adsize;
     assign address_16 = !mode64 & prefix.adsize;
     assign imm_z_bytes = operand_16 ? 4'd2 : 4'd4;
@@ -196,9 +202,12 @@
     end
 
     // ModRM and SIB decode
+    // MOV to and from CR and DR (0F 20 to 0F 23) take the register form whatever ModRM.mod holds.
+    assign register_only = !vector & (prefix.map == 3'd1) & (opcode[7:2] == 6'b001000);
+    assign mod_form = register_only ? 2'b11 : mod;
     assign moffs = !modrm_p & (prefix.map == 3'd0) & (opcode[7:2] == 6'b101000);
-    assign sib_p = modrm_p & !address_16 & (mod != 2'b11) & (rm == 3'd4);
-    assign riprel = mode64 & modrm_p & (mod == 2'b00) & (rm == 3'd5);
+    assign sib_p = modrm_p & !address_16 & (mod_form != 2'b11) & (rm == 3'd4);
+    assign riprel = mode64 & modrm_p & (mod_form == 2'b00) & (rm == 3'd5);
 
     always_comb begin
         dsize = DISP_NONE;
@@ -211,21 +220,21 @@
                 dsize = DISP_4;
             end
         end else if (modrm_p & address_16) begin
-            if ((mod == 2'b00) & (rm == 3'd6)) begin
+            if ((mod_form == 2'b00) & (rm == 3'd6)) begin
                 dsize = DISP_2;
-            end else if (mod == 2'b01) begin
+            end else if (mod_form == 2'b01) begin
                 dsize = DISP_1;
-            end else if (mod == 2'b10) begin
+            end else if (mod_form == 2'b10) begin
                 dsize = DISP_2;
             end
         end else if (modrm_p) begin
-            if ((mod == 2'b00) & (rm == 3'd5)) begin
+            if ((mod_form == 2'b00) & (rm == 3'd5)) begin
                 dsize = DISP_4;
-            end else if ((mod == 2'b00) & sib_p & (sib_base == 3'd5)) begin
+            end else if ((mod_form == 2'b00) & sib_p & (sib_base == 3'd5)) begin
                 dsize = DISP_4;
-            end else if (mod == 2'b01) begin
+            end else if (mod_form == 2'b01) begin
                 dsize = DISP_1;
-            end else if (mod == 2'b10) begin
+            end else if (mod_form == 2'b10) begin
                 dsize = DISP_4;
             end
         end
diff -ruN a/rtl/dec_prefix_scan.sv b/rtl/dec_prefix_scan.sv
--- a/rtl/dec_prefix_scan.sv
+++ b/rtl/dec_prefix_scan.sv
@@ -335,6 +335,13 @@
             merged_prefix.x3 = rex_bits[1];
             merged_prefix.b3 = rex_bits[0];
         end
+
+        // VEX and EVEX B, R' and vvvv bit 3 name registers 8 to 31, which exist only in 64-bit mode
+        if (!in_mode64) begin
+            merged_prefix.b3 = 1'b0;
+            merged_prefix.r4 = 1'b0;
+            merged_prefix.vvvv[3] = 1'b0;
+        end
     end
 
     // #UD
@@ -351,6 +358,7 @@
               | (rex2 & rex_counts)
               | d5_ud
               | (evex & !evex_enable)
+              | (evex & (n1[3] | !n2[2]))
               | bad_map;
 
     // S3 register
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -672,6 +672,7 @@
     slot_probes(run)
     byte_fuzz(run)
     lock_forms(run)
+    architecture_rules(run)
 
 
 def prefix_soup(run, per_config=320):
@@ -702,10 +703,11 @@
     run.config(MODE64)
 
 
-# bodies whose bytes sit next to a lead, escape or prefix value, and the leads themselves
+# bodies whose bytes sit next to a lead, escape or prefix value, and the leads themselves, VEX and EVEX leads also
+# with a memory operand (LES, LDS and BOUND in compatibility mode)
 NEAR_MISS = ("63 C8", "27", "C6 00 01", "80 38 01", "3C 38", "0F 38 00 C1", "0F 3A 0F C1 01", "0F 39",
              "D4 0A", "D5 0A", "D5 10 50", "61", "0E", "F6 C1 01", "E3 02", "A0 11 22 33 44 55 66 77 88",
-             "C5 F8 58 C1", "C4 E1 78 58 C1", "62 F1 7C 48 58 C1")
+             "C5 F8 58 C1", "C4 E1 78 58 C1", "62 F1 7C 48 58 C1", "C4 03", "C5 06", "62 05")
 
 
 def slot_probes(run):
@@ -795,6 +797,44 @@
         run.close()
 
 
+
+# Bytes whose fields the architecture fixes beyond the opcode tables, by rule and configuration: VEX and EVEX register
+# bits of 64-bit mode in compatibility mode, 66 on near branches in 64-bit mode, MOV to and from CR and DR with a
+# memory-form mod (each followed by a 4-byte instruction, which must not be taken as its tail), and EVEX with P0[3]
+# set or P1[2] clear (#UD).
+ARCHITECTURE_CASES = (
+    ("register bits", 0b000, (("C4 C2 79 18 C1", None), ("C4 C2 79 18 01", None), ("C4 C2 79 18 04 20", None),
+                              ("C4 C2 79 18 45 10", None), ("C4 E1 00 58 C0", None))),
+    ("register bits", 0b100, (("62 E1 7C 48 58 C1", None), ("62 D1 7C 48 58 C1", None),
+                              ("62 F1 3C 48 58 C1", None))),
+    ("near branches", 0b001, (("66 E8 78 56 34 12", None), ("66 E9 78 56 34 12", None),
+                              ("66 0F 84 78 56 34 12", None))),
+    ("near branches", 0b111, (("66 0F 8F 78 56 34 12", None),)),
+    ("control registers", 0b001, (("0F 20 05", "48 83 C0 01"), ("0F 22 04", "48 83 C0 01"),
+                                  ("0F 21 47", "48 83 C0 01"), ("41 0F 23 80", "48 83 C0 01"))),
+    ("EVEX fixed bits", 0b101, (("62 F9 7C 48 58 C1", model.EXC_UD), ("62 F1 78 48 58 C1", model.EXC_UD),
+                                ("62 F9 7C 48 58 01", model.EXC_UD))),
+    ("EVEX fixed bits", 0b111, (("62 F1 78 48 58 04 08", model.EXC_UD),)),
+    ("EVEX fixed bits", 0b100, (("62 F9 7C 48 58 C1", model.EXC_UD), ("62 F1 78 48 58 C1", model.EXC_UD))),
+)
+
+
+def architecture_rules(run):
+    """ARCHITECTURE_CASES one to a window, in every slot: NOPs (90) fill the slots below the case. The packets draw
+    nothing from the run's generator."""
+    for slot in range(model.SLOTS):
+        for _, cfg, cases in ARCHITECTURE_CASES:
+            run.config(cfg, noise=False)
+            for text, extra in cases:
+                for _ in range(slot):
+                    run.instruction(b"\x90")
+                run.instruction(bytes.fromhex(text), expect_exc=extra if isinstance(extra, int) else None)
+                if isinstance(extra, str):
+                    run.instruction(bytes.fromhex(extra))
+                run.close()
+    run.config(MODE64, noise=False)
+
+
 def run_formats(run):
     rng = run.rng
     depth = run.fast_depth
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -133,7 +133,7 @@
 
     def test_vex3_in_compatibility_mode(self):
         self.check("C4 C1 78 58 C1", COMPAT, expected(
-            opcode=0x58, map=1, enc=4, modrm=0xC1, base=9, len=5, modrm_p=1, opc_off=3))
+            opcode=0x58, map=1, enc=4, modrm=0xC1, base=1, len=5, modrm_p=1, opc_off=3))
 
     def test_evex_index_extension(self):
         self.check("62 B1 7C 48 58 04 24", MODE64, expected(
@@ -219,6 +219,68 @@
         ))
 
 
+
+class ArchitectureRules(unittest.TestCase):
+
+    def fields(self, instruction, cfg):
+        return decode_alone(bytes.fromhex(instruction), cfg)
+
+    def check(self, instruction, cfg, **want):
+        got = self.fields(instruction, cfg)
+        differences = {name: (got[name], value) for name, value in want.items() if got[name] != value}
+        self.assertEqual(differences, {}, f"{instruction} (cfg {cfg:03b}): field (model, expected)")
+
+    def test_compatibility_mode_drops_64_bit_register_bits(self):
+        self.check("C4 C2 79 18 C1", 0b000, base=1, reg=0, vvvv=0, exc=0)
+        self.check("C4 C2 79 18 01", 0b000, base=1)
+        self.check("C4 C2 79 18 04 20", 0b000, sib_p=1, base=0)
+        self.check("C4 C2 79 18 45 10", 0b000, base=5, dsize=1)
+        self.check("C4 E1 00 58 C0", 0b000, vvvv=7)
+        self.check("C5 86 58 C0", 0b000, enc=0)
+        self.check("62 E1 7C 48 58 C1", 0b100, reg=0, base=1, vvvv=0, exc=0)
+        self.check("62 D1 7C 48 58 C1", 0b100, base=1)
+        self.check("62 F1 3C 48 58 C1", 0b100, vvvv=0)
+
+    def test_evex_v_prime_kept_in_compatibility_mode(self):
+        self.check("62 F1 7C 40 58 C1", 0b100, vvvv=16, exc=0)
+        self.check("62 F1 7C 40 58 04 08", 0b100, vvvv=16, index=17, sib_p=1)
+
+    def test_64_bit_mode_keeps_register_bits(self):
+        self.check("C4 C2 79 18 C1", MODE64, base=9)
+        self.check("C4 E1 00 58 C0", MODE64, vvvv=15)
+        self.check("62 E1 7C 48 58 C1", MODE64, reg=16)
+        self.check("62 F1 3C 48 58 C1", MODE64, vvvv=8)
+
+    def test_near_branches_in_64_bit_mode(self):
+        for cfg in (0b001, 0b111):
+            self.check("66 E8 78 56 34 12", cfg, isize=4, tail=0x12345678, opsize=1, len=6)
+            self.check("66 E9 78 56 34 12", cfg, isize=4, tail=0x12345678)
+            self.check("66 0F 84 78 56 34 12", cfg, isize=4, tail=0x12345678)
+            self.check("66 0F 8F 78 56 34 12", cfg, isize=4, tail=0x12345678)
+            self.check("66 68 34 12", cfg, isize=2, tail=0x1234)
+            self.check("66 C7 F8 34 12", cfg, isize=2, tail=0x1234)
+        self.check("66 E8 34 12", COMPAT, isize=2, tail=0x1234)
+        self.check("66 0F 84 34 12", COMPAT, isize=2, tail=0x1234)
+
+    def test_control_and_debug_register_moves(self):
+        cfg = 0b001
+        self.check("0F 20 05", cfg, dsize=0, riprel=0, tail=0, base=5, modrm=0x05, len=3)
+        self.check("0F 22 04", cfg, sib_p=0, sib=0, base=4, len=3)
+        self.check("0F 21 47", cfg, dsize=0, base=7, len=3)
+        self.check("41 0F 23 80", cfg, dsize=0, base=8, len=4)
+        self.check("0F 20 C0", cfg, dsize=0, base=0, len=3)
+        self.check("0F 20 05", COMPAT, dsize=0, base=5, len=3)
+        self.check("67 0F 22 06", COMPAT, dsize=0, base=6, len=4)
+        self.check("0F 24 05 78 56 34 12", cfg, dsize=3, riprel=1)
+
+    def test_evex_fixed_bits(self):
+        for instruction, cfg in (("62 F9 7C 48 58 C1", 0b101), ("62 F1 78 48 58 C1", 0b101),
+                                 ("62 F9 7C 48 58 01", 0b101), ("62 F1 78 48 58 04 08", 0b111),
+                                 ("62 F9 7C 48 58 C1", 0b100), ("62 F1 78 48 58 C1", 0b100)):
+            self.check(instruction, cfg, exc=1)
+        self.check("62 F1 7C 48 58 C1", 0b101, exc=0)
+
+
 def window(instructions, carry_tail=b"", filler=0xCC):
     data = bytearray(carry_tail)
     start = end = 0
