diff --git a/model/ins_model.py b/model/ins_model.py
index 058b98a..98d0b53 100644
--- a/model/ins_model.py
+++ b/model/ins_model.py
@@ -697,7 +697,11 @@ class Model:
         ingress = np.zeros(POINTS, dtype=np.int64)
         for bin_index in frame.ingress:
             ingress[bin_index] = 1
-        words = ((erasure << 45) | (ingress << 44) | (np.arange(POINTS, dtype=np.int64) << 32)
+
+        # A flagged bin leaves erased as well. Only the port sees this, so
+        # frame.erasure keeps the erasure test's own result.
+        words = (((erasure | ingress) << 45) | (ingress << 44)
+                 | (np.arange(POINTS, dtype=np.int64) << 32)
                  | ((out_r & 0xFFFF) << 16) | (out_i & 0xFFFF))
         self.expect.append(("frame", frame.epoch, frame.number, words))
 
diff --git a/model/test_model.py b/model/test_model.py
index 10bb0dd..d44254e 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -199,3 +199,17 @@ def test_seventh_carrier_gets_freed_tracker():
     assert start_frame == retire_frame + 1
     assert trackers[freed].active and trackers[freed].bin == bins[6]
     assert model.frames[-1].ingress == frozenset(bins[:stopped] + bins[stopped + 1:])
+
+
+# output records
+
+def test_flagged_bin_leaves_erased():
+    model = make_model(CTRL=1)
+    reserve(model, 0, 300)
+    feed(model, np.zeros(m.POINTS, dtype=complex), m.POINTS)
+    frame = model.frames[0]
+    assert frame.ingress == frozenset([300])
+    assert not frame.hit and not frame.erased and frame.erasure[300] == 0
+    words = model.expect_words()[:m.POINTS]
+    assert (words[300] >> 44) & 3 == 3
+    assert all((word >> 44) & 3 == 0 for bin_index, word in enumerate(words) if bin_index != 300)
diff --git a/rtl/ins_output.sv b/rtl/ins_output.sv
index 5f9c6c0..9f1ec8b 100644
--- a/rtl/ins_output.sv
+++ b/rtl/ins_output.sv
@@ -233,7 +233,7 @@ module ins_output
       out_ingress <= 1'b0;
     end else begin
       out_valid <= stage[1].valid;
-      out_erasure <= stage[1].valid & stage[1].erasure;
+      out_erasure <= stage[1].valid & (stage[1].erasure | flag);
       out_ingress <= stage[1].valid & flag;
       if (stage[1].valid) begin
         out_bin <= stage[1].bin;
diff --git a/tb/ins_tb.sv b/tb/ins_tb.sv
index 148db87..cc7b4b9 100644
--- a/tb/ins_tb.sv
+++ b/tb/ins_tb.sv
@@ -892,6 +892,9 @@ module ins_tb;
         fail("out_valid high during core reset");
       end else if (out_valid) begin
         last_bin_count = clk_count;
+        if (out_ingress && !out_erasure) begin
+          fail($sformatf("bin %0d leaves with out_ingress 1 and out_erasure 0", out_bin));
+        end
         if (tone_mode) begin
           check_tone_bin();
         end else if (case_mode) begin
diff --git a/tests/cases/acquire/expect.hex b/tests/cases/acquire/expect.hex
index 08ca8b3..79556ef 100644
--- a/tests/cases/acquire/expect.hex
+++ b/tests/cases/acquire/expect.hex
@@ -8491,7 +8491,7 @@
 0000012aff48ffc1
 0000012bfee2ffb1
 0000012cfd1cffb4
-0000112d017f0037
+0000312d017f0037
 0000012e00ba0041
 0000012f00630052
 0000013000800049
@@ -10237,7 +10237,7 @@
 000007fcffe7ffd4
 000007fdffd8ffbe
 000007feff9bff89
-000017fffe200095
+000037fffe200095
 00000000ffddfe30
 000000010006000b
 0000000200050009
@@ -10539,7 +10539,7 @@
 0000012a006c0012
 0000012b00bdffcb
 0000012c029fffc4
-0000112dfd74000b
+0000312dfd74000b
 0000012eff0bffef
 0000012fff560027
 00000130ff86ffe7
@@ -12285,7 +12285,7 @@
 000007fcfffefffb
 000007fdfffefffa
 000007fefff1ffee
-000017ffffb70001
+000037ffffb70001
 00000000ffd9fe21
 0000000100010005
 0000000200010004
@@ -12587,7 +12587,7 @@
 0000012affb0fff4
 0000012bff280010
 0000012cfde3007e
-0000112d01faffb5
+0000312d01faffb5
 0000012e009affc1
 0000012f008dffd5
 000001300031ffd2
@@ -14333,7 +14333,7 @@
 000007fc00000002
 000007fd00010001
 000007fefff9fffb
-000017ffffefffff
+000037ffffefffff
 00000000ffd4fd9c
 00000001fff3ffbf
 00000002fff6ffd6
@@ -14635,7 +14635,7 @@
 0000012a002a0004
 0000012b008affa7
 0000012c0132ff28
-0000112dfeac003c
+0000312dfeac003c
 0000012eff6b003e
 0000012fffa2fff5
 00000130fff2fff6
@@ -16381,7 +16381,7 @@
 000007fc00170029
 000007fd0024003c
 000007fe00540063
-000017ff0197ff7c
+000037ff0197ff7c
 00000000ffe7fe18
 000000010000fffc
 000000020000fffe
@@ -16683,7 +16683,7 @@
 0000012afffdfff9
 0000012bffe7000c
 0000012cff7e00d2
-0000112d00c4ffd5
+0000312d00c4ffd5
 0000012e0051fffe
 0000012f003d000b
 000001300039ffd2
@@ -18429,7 +18429,7 @@
 000007fc00020009
 000007fd0005000a
 000007fe000a000f
-000017ff0038fffb
+000037ff0038fffb
 00000000ff44fe34
 0000000100030001
 0000000200020003
@@ -18731,7 +18731,7 @@
 0000012a0026ffd1
 0000012bfff9000e
 0000012c001affd4
-0000112dffbb004e
+0000312dffbb004e
 0000012e0011fffb
 0000012f000e002f
 00000130ffd60026
@@ -20478,7 +20478,7 @@
 000007fdffff0001
 000007fe00000003
 000007ffffff0003
-00001000ffb0ff3b
+00003000ffb0ff3b
 00000001ffc00007
 00000002ffe1000a
 00002003ffec0009
@@ -20779,7 +20779,7 @@
 0000012affdaffe8
 0000012bffe2002d
 0000012c0022001e
-0000112d00200024
+0000312d00200024
 0000012e0021001f
 0000012fffeaffd9
 000001300026ffe0
@@ -22526,7 +22526,7 @@
 000007fd0014fff7
 000007fe001dfff1
 000007ff0031ffd8
-00001000fff4ffea
+00003000fff4ffea
 00000001fffa0003
 00000002ffff0003
 00000003ffff0003
@@ -22827,7 +22827,7 @@
 0000012a001cffd9
 0000012bffddffe2
 0000012cfff60013
-0000112dffebffe8
+0000312dffebffe8
 0000012effd9001d
 0000012fffdd001f
 000001300021ffe7
@@ -24574,7 +24574,7 @@
 000007fd00010001
 000007fe00030001
 000007ff0006fffd
-00001000fffa0000
+00003000fffa0000
 0000000100000001
 0000000200010002
 0000000300020002
@@ -24875,7 +24875,7 @@
 0000012a0024001f
 0000012bffddffee
 0000012c0004002e
-0000112dffe50006
+0000312dffe50006
 0000012e001b0021
 0000012f001c0021
 00000130ffe4ffdd
@@ -26622,7 +26622,7 @@
 000007fd00000003
 000007fe00000003
 000007ff00010002
-0000100000000005
+0000300000000005
 0000000100020002
 0000000200030002
 0000000300010002
@@ -26923,7 +26923,7 @@
 0000012a001bffdf
 0000012b00230018
 0000012cffd5fffe
-0000112dffe10002
+0000312dffe10002
 0000012e0028ffe7
 0000012fffdf001a
 00000130001e0021
@@ -28670,7 +28670,7 @@
 000007fdfffe0002
 000007feffff0003
 000007ff00000003
-00001000ffff0003
+00003000ffff0003
 0000000100020002
 0000000200030002
 0000000300030003
@@ -28971,7 +28971,7 @@
 0000012a0023001c
 0000012bffdcffeb
 0000012c000cffdf
-0000112dffe1000b
+0000312dffe1000b
 0000012effdd0018
 0000012f0025ffe6
 00000130ffdf001d
diff --git a/tests/cases/bist/expect.hex b/tests/cases/bist/expect.hex
index 2fe5d15..543d65f 100644
--- a/tests/cases/bist/expect.hex
+++ b/tests/cases/bist/expect.hex
@@ -8990,7 +8990,7 @@
 0000031d00110003
 0000031effc1ffc2
 0000031fffd6ff9d
-00001320fefe0082
+00003320fefe0082
 00000321ffe8006c
 0000032200310013
 0000032300260040
@@ -11038,7 +11038,7 @@
 0000031d001e0019
 0000031effd6ffe0
 0000031f0004ffd0
-00001320ffd00028
+00003320ffd00028
 00000321001a0037
 00000322ffe20023
 000003230026ffea
@@ -13086,7 +13086,7 @@
 0000031dffe60022
 0000031e001cffdc
 0000031f002a0012
-000013200000fff3
+000033200000fff3
 00000321ffe9ffda
 000003220022ffe7
 00000323001a0022
diff --git a/tests/cases/flush/expect.hex b/tests/cases/flush/expect.hex
index 28f8049..109ff71 100644
--- a/tests/cases/flush/expect.hex
+++ b/tests/cases/flush/expect.hex
@@ -13286,7 +13286,7 @@
 000003e50001001c
 000003e6ffe6ffdf
 000023e7ff7bfffd
-000013e8ffcf013e
+000033e8ffcf013e
 000023e900330042
 000003ea000d002b
 000023eb0044ffee
@@ -15334,7 +15334,7 @@
 000003e5ffdfffe7
 000003e60025001d
 000003e70017ffe0
-000013e80014fffc
+000033e80014fffc
 000003e9ffeeffd5
 000003eaffde0017
 000003ebffdf001a
@@ -17382,7 +17382,7 @@
 000003e5ffe40024
 000003e60017ffdf
 000003e7000dffdf
-000013e800060019
+000033e800060019
 000003e9ffe30015
 000003ea001f0023
 000003eb0026ffe5
@@ -19430,7 +19430,7 @@
 000003e5001fffdc
 000003e600260016
 000003e7002b000c
-000013e8ffefffea
+000033e8ffefffea
 000003e9000a0029
 000003ea00160026
 000003eb00190023
diff --git a/tests/cases/offcentre/expect.hex b/tests/cases/offcentre/expect.hex
index 6696272..45392cc 100644
--- a/tests/cases/offcentre/expect.hex
+++ b/tests/cases/offcentre/expect.hex
@@ -8791,7 +8791,7 @@
 00000256009cff80
 0000025700baff85
 00000258027dfe35
-00001259fe54014d
+00003259fe54014d
 0000025aff010085
 0000025bff58005f
 0000025cffbc004f
@@ -10839,7 +10839,7 @@
 00000256ffcfff70
 00000257ff99ff22
 00000258fe75fdc3
-0000125901460267
+0000325901460267
 0000025a004600e6
 0000025b0021005a
 0000025c00480079
@@ -12887,7 +12887,7 @@
 00000256ffa00041
 00000257ff6f001b
 00000258feb300e5
-0000125901670002
+0000325901670002
 0000025a009effce
 0000025b00680014
 0000025c00160015
@@ -14935,7 +14935,7 @@
 000002560014ffef
 00000257000cfff4
 000002580006002a
-00001259009affd0
+00003259009affd0
 0000025a003b0008
 0000025bfff1000d
 0000025cffeb0015
@@ -16983,7 +16983,7 @@
 00000256001bffed
 0000025700200034
 000002580015002e
-00001259005dffb5
+00003259005dffb5
 0000025a002dffd0
 0000025bffe9ffd2
 0000025c00220018
@@ -19031,7 +19031,7 @@
 00000256001fffdc
 0000025700250017
 000002580016ffbc
-00001259ffe50029
+00003259ffe50029
 0000025a0023ffe7
 0000025b001f0024
 0000025cffe3ffe2
@@ -21079,7 +21079,7 @@
 0000025600210021
 00000257ffe30027
 00000258ffe0fffe
-00001259ffdf000f
+00003259ffdf000f
 0000025a0025ffe0
 0000025b0022ffe1
 0000025cffe3ffde
@@ -23127,7 +23127,7 @@
 00000256ffe0ffe1
 00000257ffe7001d
 00000258ffe3ffde
-00001259ffedffe9
+00003259ffedffe9
 0000025affe5ffe3
 0000025bffe3ffe2
 0000025cffe2ffe2
@@ -25175,7 +25175,7 @@
 00000256ffdfffe4
 000002570024001e
 00000258ffd0fff8
-000012590016002f
+000032590016002f
 0000025affdd001a
 0000025b0022ffe2
 0000025cffdf001d
@@ -27223,7 +27223,7 @@
 00000256ffe60023
 00000257ffe2ffe5
 000002580020ffd0
-0000125900020023
+0000325900020023
 0000025affe0ffdb
 0000025b001c0020
 0000025c0021ffe1
diff --git a/tests/cases/reset_traffic/expect.hex b/tests/cases/reset_traffic/expect.hex
index acd4a8a..cbc198e 100644
--- a/tests/cases/reset_traffic/expect.hex
+++ b/tests/cases/reset_traffic/expect.hex
@@ -8690,7 +8690,7 @@
 000001f10034fff3
 000021f2000c003f
 000021f300620006
-000011f400dcff3f
+000031f400dcff3f
 000001f5fff1ffd4
 000021f6ffcfffb6
 000021f70013ffca
@@ -18931,7 +18931,7 @@
 000021f100360004
 000021f20034ffb8
 000021f3004effc6
-000011f4ff39ff34
+000031f4ff39ff34
 000021f5ffa00001
 000021f6fff5003e
 000021f7ffccfff0
diff --git a/tests/cases/workload/expect.hex b/tests/cases/workload/expect.hex
index b043de0..e10cbd8 100644
--- a/tests/cases/workload/expect.hex
+++ b/tests/cases/workload/expect.hex
@@ -8340,7 +8340,7 @@
 000000930024ffc7
 000000940037fff3
 000000950055ffd2
-00001096ff9efef7
+00003096ff9efef7
 00000097ff810002
 00000098ffa9000f
 00000099fff6ffde
@@ -10040,7 +10040,7 @@
 00000737ffe4ffde
 000007380040ffe2
 00000739004bffb3
-0000173aff2fff49
+0000373aff2fff49
 0000073bffe0002a
 0000073cffb50006
 0000073dfff90006
@@ -10388,7 +10388,7 @@
 00000093ffebffd6
 00000094fff1000a
 00000095fffeffe8
-00001096ffdc001f
+00003096ffdc001f
 00000097ffe4fff5
 000000980035ffe4
 0000009900100014
@@ -12088,7 +12088,7 @@
 00000737ffd9fff6
 000007380013ffef
 00000739fff00030
-0000173affffffe0
+0000373affffffe0
 0000073bffc40018
 0000073c00070011
 0000073d00220030
@@ -18581,7 +18581,7 @@
 00000093002bffe9
 000000940025ffc7
 00000095ffdf0007
-00001096ffc5ffeb
+00003096ffc5ffeb
 0000009700070007
 00000098ffd20011
 00000099000efffa
@@ -20281,7 +20281,7 @@
 00000737000afff2
 00000738002c0023
 0000073900230002
-0000173afffd001a
+0000373afffd001a
 0000073bffedffd2
 0000073c000c002d
 0000073dfff4000d
@@ -20629,7 +20629,7 @@
 00000093ffd4ffdb
 00000094ffe00030
 00000095ffe90032
-00001096fffcfffa
+00003096fffcfffa
 0000009700180033
 00000098002bfff9
 00000099ffd20027
@@ -22329,7 +22329,7 @@
 00000737ffd1ffdf
 00000738ffdd0034
 00000739ffeefffe
-0000173a0011000b
+0000373a0011000b
 0000073bffdbfffd
 0000073c00290013
 0000073dfff00027
@@ -22677,7 +22677,7 @@
 00000093000bffda
 00000094fff2fffb
 00000095001effd9
-0000109600260002
+0000309600260002
 000000970015ffed
 000000980025002a
 00000099fff9ffd2
@@ -24377,7 +24377,7 @@
 00000737000dffd0
 00000738ffdafff2
 00000739ffff0002
-0000173affd7ffd8
+0000373affd7ffd8
 0000073bffe8fff9
 0000073c000dffdf
 0000073dffed0011
@@ -24725,7 +24725,7 @@
 00000093002d0004
 00000094ffd6fff3
 00000095fffe001d
-00001096ffd2fff9
+00003096ffd2fff9
 00000097ffe0ffdc
 00000098000ffffe
 00000099000b0014
@@ -26425,7 +26425,7 @@
 00000737000affd7
 00000738ffdb0016
 00000739ffd1ffea
-0000173a000cfffa
+0000373a000cfffa
 0000073b0033ffe2
 0000073cffd9ffeb
 0000273dffd20025
