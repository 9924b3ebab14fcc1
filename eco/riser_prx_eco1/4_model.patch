diff -ruN -x __pycache__ a/model/riser_model.py b/model/riser_model.py
--- a/model/riser_model.py
+++ b/model/riser_model.py
@@ -91,7 +91,7 @@
     REG_DOPPLER_STEP: 0,
     REG_SEARCH: 0x00470000,
     REG_THRESHOLD: 0x000100,
-    REG_LOOP: 0x00008A86,
+    REG_LOOP: 0x00008A97,
     REG_TRACK: 0x0004000F,
 }
 for _index in range(8):
@@ -159,6 +159,18 @@
     return (value + (1 << (shift - 1))) >> shift
 
 
+def round_away(value, shift):
+    """value / 2^shift rounded half away from zero"""
+    if shift == 0:
+        return value
+    return (value + (1 << (shift - 1)) - (value < 0)) >> shift
+
+
+def rate_shift(length):
+    """shift of the code rate's share of dcode, 7 + ceil(log2(length))"""
+    return 7 + (length - 1).bit_length()
+
+
 def sign(value):
     return (value > 0) - (value < 0)
 
@@ -762,13 +774,17 @@
                 channel.code_phase = ((16 * batch - entry["delay"]) % 256) << 16
 
         # loop update
+        # The lane folds the update into the words that it writes at the visit before the
+        # one where it takes effect, so the rate's shift follows that visit's length.
         update = self.update_entry[channel_index]
+        if update is not None and update["batch"] == batch + 1:
+            update["rate_shift"] = rate_shift(length)
         if update is not None and update["batch"] == batch:
             self.update_entry[channel_index] = None
             channel.phase = (channel.phase + (update["dphase"] << 8)) & MASK24
             channel.freq = (channel.freq + update["dfreq"]) & MASK24
             channel.code_phase = (channel.code_phase + update["dcode"]) & MASK24
-            channel.rate = (channel.rate + (update["dcode"] >> 3)) & MASK24
+            channel.rate = (channel.rate + round_away(update["dcode"], update["rate_shift"])) & MASK24
 
         if not channel.enabled:
             return
@@ -836,9 +852,9 @@
         e_p = p_q if p_i >= 0 else -p_q
         e_f = loop.sign_i * p_q - loop.sign_q * p_i
         e_c = (abs(e_i) + abs(e_q)) - (abs(l_i) + abs(l_q))
-        dphase = sat16(e_p >> k_phase)
-        dfreq = sat16((e_p >> k_freq) + (e_f >> k_fll))
-        dcode = sat16(e_c >> k_code)
+        dphase = sat16(round_away(e_p, k_phase))
+        dfreq = sat16(round_away(e_p, k_freq) + round_away(e_f, k_fll))
+        dcode = sat16(round_away(e_c, k_code))
         self.update_entry[channel_index] = {
             "batch": batch + 2, "dphase": dphase, "dfreq": dfreq, "dcode": dcode}
 
diff -ruN -x __pycache__ a/tb/riser_prx_tb.sv b/tb/riser_prx_tb.sv
--- a/tb/riser_prx_tb.sv
+++ b/tb/riser_prx_tb.sv
@@ -323,7 +323,7 @@
     shadow[8'h02] = 32'h1040_6020;
     shadow[8'h05] = 32'h0047_0000;
     shadow[8'h06] = 32'h0000_0100;
-    shadow[8'h07] = 32'h0000_8a86;
+    shadow[8'h07] = 32'h0000_8a97;
     shadow[8'h08] = 32'h0004_000f;
     track_unknown = 1'b0;
   endfunction
diff -ruN -x __pycache__ a/tests/cases/bpsk_sides/expect.hex b/tests/cases/bpsk_sides/expect.hex
--- a/tests/cases/bpsk_sides/expect.hex
+++ b/tests/cases/bpsk_sides/expect.hex
@@ -12,7 +12,7 @@
 fd2a01f3
 22000000
 0000057f
-00006c3d
+00006c40
 11000004
 fd1c01f3
 11000005
diff -ruN -x __pycache__ a/tests/cases/one_emitter/expect.hex b/tests/cases/one_emitter/expect.hex
--- a/tests/cases/one_emitter/expect.hex
+++ b/tests/cases/one_emitter/expect.hex
@@ -23,9 +23,9 @@
 11000007
 03270169
 11000008
-035b029d
+035e0293
 11000009
-03b90088
+03bb0091
 1100000a
 03840132
 1100000b
diff -ruN -x __pycache__ a/tests/cases/reacquire/expect.hex b/tests/cases/reacquire/expect.hex
--- a/tests/cases/reacquire/expect.hex
+++ b/tests/cases/reacquire/expect.hex
@@ -21,7 +21,7 @@
 0451ff9d
 22010000
 0000063f
-0000efd1
+0000efd2
 11010001
 fc8fff7c
 11000004
@@ -36,11 +36,11 @@
 fc0200cb
 22020000
 0000073f
-00ffefb0
+00ffefb1
 11020001
 fcc2fe73
 11000006
-0448ffeb
+0446ffe6
 11010004
 fc09ff26
 11020002
@@ -53,7 +53,7 @@
 31040049
 00027976
 11000007
-043a006a
+0443006f
 11010005
 fbce000e
 11020003
@@ -74,20 +74,20 @@
 11000009
 0451004f
 11010007
-fc0c0064
+fc0c0069
 11020005
 fc9700c4
 11030003
 0396ff37
 22040000
 0000093f
-00ff0c71
+00ff0c72
 11040001
 02b201c4
 1100000a
 0446ffff
 11010008
-fc0cff51
+fc0aff45
 11020006
 fbdbfed4
 11030004
@@ -97,25 +97,25 @@
 1100000b
 044b0025
 11010009
-fc130077
+fc0f0080
 11020007
 fc6a00e0
 11030005
 0397ff54
 22040000
 00000a3f
-00ff0a68
+00ff0a6a
 11040003
 02fc000d
 22050000
 00000a3f
-0000f5b7
+0000f5b8
 11050001
 034efff0
 1100000c
 04480001
 1101000a
-fbefff4d
+fbefff55
 11020008
 fbdafed9
 11030006
@@ -134,7 +134,7 @@
 1100000d
 044f0031
 1101000b
-fc030041
+fc09003b
 11020009
 fc8600d4
 11030007
@@ -142,23 +142,23 @@
 11040005
 033b0093
 11050003
-039a00bc
+039e00bc
 11060001
 02760034
 1100000e
 045cfffd
 1101000c
-fc23ff93
+fc1aff8d
 1102000a
-fbe3fefc
+fbd4ff24
 11030008
 02cc00c1
 11040006
-02c0fec8
+02c1fecf
 11050004
-0327ffc4
+0334ffc2
 11060002
-0361ff6b
+0363ff69
 22070000
 00000bbf
 00000000
@@ -170,14 +170,14 @@
 1100000f
 043f004b
 1101000d
-fbfc004d
+fbfd0049
 1102000b
 fc7600cf
 11030009
 039bff49
 11040007
-032f00be
+033900b1
 11050005
-039a0043
+03960043
 11060003
-025d0099
+025b00a1
diff -ruN -x __pycache__ a/tests/cases/regs_errors/expect.hex b/tests/cases/regs_errors/expect.hex
--- a/tests/cases/regs_errors/expect.hex
+++ b/tests/cases/regs_errors/expect.hex
@@ -8,7 +8,7 @@
 00000000
 00470000
 00000100
-00008a86
+00008a97
 0004000f
 59000010
 00000000
@@ -132,13 +132,13 @@
 0060ffde
 62080000
 8000016a
-0097145c
+009700ad
 70100b64
 51000018
 00000103
 22080000
 0000069f
-000000eb
+000000ec
 11080003
 ffbeff8d
 70110b64
diff -ruN -x __pycache__ a/tests/cases/replace_adjacent/expect.hex b/tests/cases/replace_adjacent/expect.hex
--- a/tests/cases/replace_adjacent/expect.hex
+++ b/tests/cases/replace_adjacent/expect.hex
@@ -26,11 +26,11 @@
 3106023c
 0002b2ee
 11000005
-05040014
+05050010
 11000006
-04fd0024
+04fe0028
 310703b4
 0001db29
 70100b64
 11000007
-04fd006b
+04fd006f
diff -ruN -x __pycache__ a/tests/cases/reuse/expect.hex b/tests/cases/reuse/expect.hex
--- a/tests/cases/reuse/expect.hex
+++ b/tests/cases/reuse/expect.hex
@@ -49,6 +49,6 @@
 04e7f9d5
 22060000
 0000063f
-0000c813
+0000c814
 11060002
 05e9020e
diff -ruN -x __pycache__ a/tests/cases/tracking/expect.hex b/tests/cases/tracking/expect.hex
--- a/tests/cases/tracking/expect.hex
+++ b/tests/cases/tracking/expect.hex
@@ -2,14 +2,14 @@
 70030000
 22000000
 000000df
-0000c410
+0000c411
 11000001
 035cff9b
 11000002
 03bd0065
 22030000
 0000011f
-00fee86d
+00fee86e
 11030001
 03a9008d
 22050000
@@ -55,8 +55,8 @@
 110d0000
 03c2000e
 62000000
-8000c575
-01960a7e
+8000c57b
+01960081
 11000006
 03b4ff8b
 11030005
@@ -70,8 +70,8 @@
 110d0001
 02fc00a3
 62080000
-8000d042
-01d604ce
+8000d046
+01d6004f
 11000007
 041100a2
 11030006
@@ -110,19 +110,19 @@
 0345fff4
 22030000
 0000031f
-00fedf13
+00fedf1d
 11030009
-fdcd0022
+fdd2002c
 22050000
 0000031f
-00fed154
+00fed133
 11050008
-fdd2ffe6
+fdcfffdc
 11080007
 fcb70031
 220d0000
 0000031f
-00fed857
+00fed85a
 110d0005
 fdb3ffff
 620f0000
@@ -133,7 +133,7 @@
 1103000a
 fceeff5c
 11050009
-fd1fff1d
+fd29ff1a
 11080008
 fca100b4
 110d0006
@@ -142,28 +142,28 @@
 8000d49d
 00260000
 1100000c
-03b2002e
+03b00029
 1103000b
-fcd6ffdf
+fcd7ffd5
 1105000a
-fce9ffbc
+fceaffbd
 11080009
 fc53ffe3
 110d0007
 fcd1ffc9
 220f0000
 000003bf
-0000e1ad
+0000e1ae
 110f0001
 02c1ffd0
 1100000d
 02d5ffe5
 1103000c
-fd46003a
+fd3e0034
 1108000a
 fd2a001a
 110d0008
-fd470016
+fd46001e
 22050000
 000003ff
 0000cba1
@@ -172,16 +172,16 @@
 110f0002
 026dfe58
 1100000e
-02ceff9c
+02d2ff9c
 1103000d
-fd340038
+fd2c0042
 62050000
 8000cba1
 01b60000
 1108000b
 fd300067
 110d0009
-fd330022
+fd360016
 11050001
 fd23ff44
 110f0003
@@ -191,7 +191,7 @@
 1108000c
 fca2fea0
 110d000a
-fcf10021
+fcfa0022
 11050002
 fc6affe4
 110f0004
@@ -199,7 +199,7 @@
 1108000d
 fcd30048
 110d000b
-fd1d0007
+fd290015
 11050003
 fcac0113
 110f0005
@@ -211,10 +211,10 @@
 110f0006
 0303002e
 1108000f
-fbdaffbd
+fbd4ffc4
 220d0000
 0000051f
-00fedea8
+00fedeb6
 110d000d
 0328ff0f
 11050005
@@ -230,15 +230,15 @@
 110f0008
 02fefefa
 11080011
-fc4100c3
+fc4300b5
 110d000f
 034bffd6
 11050007
 fca50021
 110f0009
-035bffe6
+035effe6
 11080012
-fc9fff42
+fc97ff43
 110d0010
 0322ff9e
 11050008
@@ -246,7 +246,7 @@
 110f000a
 03eb00de
 11080013
-fbc5001d
+fbd0002d
 110d0011
 035b0072
 11050009
@@ -254,17 +254,17 @@
 110f000b
 0430ff9f
 11080014
-fc1c0046
+fc1a003e
 110d0012
-030bffc1
+030bffb9
 1105000a
 fcc20148
 110f000c
-033dfebd
+033bfebb
 11080015
-fcc60002
+fcc80003
 110d0013
-039f006a
+039a006d
 1105000b
 fcb7fede
 110f000d
@@ -276,10 +276,10 @@
 110f000e
 03c4ff8d
 11080017
-fcb4015b
+fcba0158
 220d0000
 0000071f
-00feda36
+00feda34
 110d0015
 fd97ff2c
 1105000d
@@ -287,15 +287,15 @@
 110f000f
 02f6ff37
 11080018
-fcadff62
+fcafff69
 110d0016
 fcc5ffd8
 1105000e
 fc64ff0b
 110f0010
-039700cf
+039400ce
 11080019
-fc7bff66
+fc76ff63
 110d0017
 fd1f0045
 1105000f
@@ -305,15 +305,15 @@
 1108001a
 fc190072
 110d0018
-fcbbff79
+fcb7ff61
 11050010
 fc17004f
 110f0012
-03e5ffa8
+03e4ffac
 1108001b
 fca20087
 110d0019
-fd85ffca
+fd80ffdd
 11050011
 fd1a0073
 110f0013
@@ -321,24 +321,24 @@
 1108001c
 fd46ff2a
 110d001a
-fd9201a2
+fda101c8
 1108001d
-0396fff0
+0395ffe2
 110d001b
-fd02ff7f
+fd12ff62
 22050000
 000008bf
-0000cc00
+0000cc0c
 11050013
 03410141
 220f0000
 000008bf
-0000d035
+0000d024
 110f0015
-fc9bfeee
+fca0feeb
 1108001e
-03b3ff8f
+03b2ff9a
 11050014
 03a5ff99
 110f0016
-fc5c0076
+fc4e006d
diff -ruN -x __pycache__ a/tests/cases/traffic/expect.hex b/tests/cases/traffic/expect.hex
--- a/tests/cases/traffic/expect.hex
+++ b/tests/cases/traffic/expect.hex
@@ -1,8 +1,8 @@
-160
+162
 70030000
 22030000
 000000ff
-00feced4
+00feced5
 11030001
 030fff76
 22050000
@@ -10,6 +10,11 @@
 00fed7a6
 11050000
 fcbaff56
+22000000
+0000013f
+0000bf63
+11000003
+fd870174
 11030002
 02da00c1
 11050001
@@ -19,11 +24,8 @@
 0000cfed
 11080000
 0204fd45
-22000000
-0000017f
-0000bc4e
 11000004
-fd08ffb9
+fd08fe8a
 11030003
 02bd000b
 11050002
@@ -36,7 +38,7 @@
 110a0000
 03080171
 11000005
-fd3fff09
+fd1fff5c
 11030004
 0315ffed
 11050003
@@ -46,9 +48,9 @@
 110a0001
 02dd003f
 11000006
-fc68fff7
+fc790074
 11030005
-0367002b
+03600023
 11050004
 fca6ffe0
 11080003
@@ -57,13 +59,13 @@
 0384fefd
 220d0000
 000001ff
-00fee407
+00fee408
 110d0001
 fd65ff99
 11000007
-fc70ffdb
+fc7affd3
 11030006
-03220141
+031b013b
 11050005
 fcd1fec4
 11080004
@@ -73,9 +75,9 @@
 110d0002
 fcb9ffd3
 11000008
-fc9bffdd
+fc91ff91
 11030007
-029eff86
+028dffad
 11050006
 fd6c0093
 11080005
@@ -85,9 +87,9 @@
 110d0003
 fd5500cd
 11000009
-fc2affdd
+fc2bffda
 11030008
-0345ff5f
+033aff4b
 11050007
 fcd100d7
 11080006
@@ -97,52 +99,52 @@
 110d0004
 fcd600c8
 1100000a
-fc290042
+fc340077
 11080007
 03cdff86
 110a0006
 03b9ff76
 1100000b
-fd28fef3
+fd29fee7
 22030000
 0000033f
-00fed411
+00fed40e
 1103000a
 fdc70038
 22050000
 0000033f
-00fed800
+00fed815
 11050009
-0238ffc7
+023fffcd
 11080008
 02db00fb
 110a0007
 02e00105
 220d0000
 0000033f
-00fee0c0
+00fee0c5
 110d0006
 0236ffae
 1100000c
-fc76ffe7
+fc77ffec
 1103000b
-fcb00049
+fcb8004c
 1105000a
-0350ff9e
+0357ffa1
 11080009
-038cfff4
+038afff2
 110a0008
 0392ffe9
 110d0007
 0340ff43
 1100000d
-fced0089
+fcf9009c
 1103000c
-fd60ff78
+fd6cff7a
 1105000b
-029b0085
+02960074
 1108000a
-0305ff54
+030aff58
 110a0009
 030aff3e
 110d0008
@@ -150,9 +152,9 @@
 1100000e
 fd29ff86
 1103000d
-fd68fff5
+fd6dffeb
 1105000c
-028e000f
+02970005
 1108000b
 02da006f
 110a000a
@@ -160,13 +162,13 @@
 110d0009
 02a1ffeb
 1100000f
-fcabff8f
+fc9cffa0
 1103000e
-fd8affd9
+fd89ffdb
 1105000d
-0271000b
+0279000e
 1108000c
-03710034
+036b002d
 110a000b
 0367001f
 110d000a
@@ -176,33 +178,33 @@
 1103000f
 fd5f005f
 1105000e
-02a0ff89
+02aaff8a
 1108000d
-032a0080
+03250080
 110a000c
 03250076
 110d000b
 028aff68
 11000011
-fcca0023
+fcce001e
 11030010
 fd3eff79
 1105000f
-02bc0059
+02c50071
 1108000e
 0349ffb8
 110a000d
 0346ffc1
 110d000c
-02bd005f
+02c10066
 11000012
-fcc80063
+fcce006d
 11030011
 fd22ffcf
 11050010
-02d40048
+02d80040
 1108000f
-0329ff7b
+0330ff83
 110a000e
 032aff7a
 110d000d
@@ -212,142 +214,142 @@
 11030012
 fd860050
 11050011
-0266ffc3
+026bffb5
 11080010
-031100be
+031c00bc
 110a000f
 031e00b7
 110d000e
-0269ffb3
+0273ff95
 11000014
 fc7eff84
 11030013
-fc86ffca
+fc80ffd1
 11050012
-0386fffe
+03880003
 11080011
-037d0066
+037a0067
 110a0010
 03890053
 110d000f
-0378fff1
+03790009
 11000015
-fce40090
+fcdd0096
 11030014
-fd57ff94
+fd5aff8e
 11050013
-02ae006c
+02a80076
 11080012
 0316ff45
 110a0011
 0316ff41
 110d0010
-02b10050
+02b4005c
 11000016
-fc8c0057
+fc860057
 11030015
-fd09ff60
+fd09ff4f
 11050014
-02f50096
+0300008f
 11080013
-036cffa0
+0372ffa0
 110a0012
 0372ffa0
 110d0011
-0301008d
+02fb007c
 11000017
-fcaeffa2
+fcabffb8
 11030016
-fd9a005c
+fd9c0072
 11050015
 0265ffa3
 11080014
-035a0040
-110a0013
 03510037
+110a0013
+03510030
 110d0012
-025bff7b
+0269ff7a
 11000018
-fcacffeb
+fca9ffe9
 11030017
-fd8d0076
+fd910077
 11050016
-0265ff77
+0269ff7e
 11080015
-0352000c
+03540008
 110a0014
 03540008
 110d0013
-0261ff77
+026eff8a
 11000019
-fcadff9e
+fcb0ff8c
 11030018
-fd34ffe5
+fd37ffe8
 11050017
-02cafffb
+02c90011
 11080016
-0349005c
+03520061
 110a0015
-034f0050
+034d004e
 110d0014
-02d7fff2
+02dcfffe
 1100001a
-fd2d0036
+fd23004d
 11030019
-0275ff3a
+0275ff42
 11050018
-fd8d00c5
+fd9300c3
 11080017
 02d1ffb1
 110a0016
 02d1ffb1
 110d0015
-fd9c00dc
+fda500f3
 1100001b
-fc23feff
+fc29feee
 1103001a
-03a80002
+03ad000f
 11050019
-fc57fffd
+fc510007
 11080018
-03d300f9
-110a0017
 03cb00f4
+110a0017
+03d700fc
 110d0016
-fc5a0022
+fc620014
 1100001c
-fccc005b
+fccc005f
 1103001b
-02e401c3
+02f101b6
 1105001a
-fd14fe41
+fd0afe40
 11080019
-0337ff95
+033fff9a
 110a0018
-0330ff8b
+0331ff89
 110d0017
-fd10fe34
+fd20fe36
 1100001d
-fc850006
+fc810027
 1103001c
-02a3ff76
+02a9ff7d
 1105001b
 fd5f008c
 1108001a
-037fffd0
+037cffdb
 110a0019
 037fffd0
 110d0018
-fd5f0094
+fd5b0074
 1100001e
-fc3aff78
+fc3aff62
 1103001d
-0317ff18
+0319ff17
 1105001c
-fcf100ea
+fcf200ed
 1108001b
-03c0009e
+03b9009c
 110a001a
-03c5009d
+03c1009b
 110d0019
-fce20107
+fcf3010d
diff -ruN -x __pycache__ a/tests/cases/workload/expect.hex b/tests/cases/workload/expect.hex
--- a/tests/cases/workload/expect.hex
+++ b/tests/cases/workload/expect.hex
@@ -1,4 +1,4 @@
-27b
+28b
 70030000
 70100b64
 31000025
@@ -35,7 +35,7 @@
 068e0087
 22050000
 000008df
-00ff0b68
+00ff0b69
 11050001
 0401fca5
 11040002
@@ -52,7 +52,7 @@
 05e300f4
 22060000
 0000095f
-00ff91da
+00ff91db
 11060001
 03fb02b5
 22080000
@@ -134,7 +134,7 @@
 faa8fdf9
 220b0000
 00000adf
-00ffeaf2
+00ffeaf3
 110b0001
 faceffa8
 11040006
@@ -149,13 +149,13 @@
 110d0000
 05aeff1e
 11000007
-02a3fde5
+02a3fde1
 11010005
 05b80076
 11020003
 0401ff9a
 11060005
-05a8fed1
+05aafeca
 11080004
 faca025f
 11090003
@@ -171,41 +171,41 @@
 110d0001
 051f0108
 11000008
-fabc00b6
+fabf00bb
 11010006
 04e30189
 11020004
 047c000c
 22030000
 00000bdf
-00fef9ce
+00fef9d3
 11030008
 fb80020c
 22050000
 00000bdf
-00ff075d
+00ff0763
 11050007
-fc2302dd
+fc1f02e4
 11060006
-04a901e4
+04b401ee
 11080005
-fb9dfdd1
+fb98fdd4
 11090004
 fbd3fffd
 110b0003
 fc09ff78
 220c0000
 00000bdf
-00ff2bc2
+00ff2bc3
 110c0002
 fbe7fd54
 220e0000
 00000bdf
-0000201e
+0000201f
 110e0001
 0327fff3
 11040008
-05a30179
+059f0168
 11070006
 fab2fffe
 110a0004
@@ -214,7 +214,7 @@
 055efea9
 70100b64
 11000009
-fa3ffd13
+fa49fd16
 11010007
 0538ff76
 11020005
@@ -222,26 +222,26 @@
 11030009
 fadafc31
 11050008
-fac3fcb2
+faccfca8
 11060007
-049bfea3
+049bfeab
 11080006
-fb690191
+fb6b018e
 11090005
-fb220074
+fb19006d
 110b0004
-fc91037c
+fc910380
 110c0003
 fb7004cc
 110e0002
 028afbdb
 220f0000
 00000c5f
-00ff136d
+00ff136e
 110f0001
 0619fe6f
 11040009
-063bfd74
+064efd95
 11070007
 fa99ffb7
 110a0005
@@ -249,21 +249,21 @@
 110d0003
 05260179
 1100000a
-fbe003bb
+fbe203b0
 11010008
-0592027f
+0597027c
 11020006
 04100082
 1103000a
-fc780439
+fc75043d
 11050009
-fc710449
+fc7c0454
 11060008
-062c01eb
+063b01df
 11080007
 f9cbfe38
 11090006
-fc3afe52
+fc2ffe8d
 110c0004
 fadd001e
 110e0003
@@ -271,115 +271,115 @@
 110f0002
 0594fdf4
 1104000a
-057d01cf
+05aa01ad
 11070008
-f9edfe53
+f9eafe5c
 110a0006
 0427fe5c
 110d0004
 060c00dc
 1100000b
-fb3afcbe
+fb3afcb1
 11010009
 05c0ff0f
 11020007
 04a0ff95
 1103000b
-fba7fc8c
+fb9dfc89
 1105000a
-fb80fcbb
+fb80fcae
 11060009
-0537fe44
+0533fe44
 11080008
-fab20215
+faae021c
 11090007
 fb340186
 220b0000
 00000d5f
-00fff781
+00fff76a
 110b0006
-fb750044
+fb4a001a
 110c0005
 f99400dc
 110e0004
-03fffd57
+03f5fd57
 110f0003
 05a00295
 62000000
-80ff03fd
-034bb112
+80ff0441
+034b023d
 1104000b
-05c4ff34
+05d1ff4d
 11070009
-face0340
+fac10335
 110a0007
-050900ff
+050800fa
 110d0005
 058dfd8e
 1100000c
-fb6e0232
+fb77023f
 1101000a
-053f0088
+0540008e
 11020008
 04d7014a
 62050000
-80ff08d0
-058b8803
+80ff08f8
+058b01c5
 1103000c
 fbe0021d
 1105000b
-fc0a0259
+fc060269
 1106000a
-04f6010f
+04f60106
 11080009
-fb2eff13
+fb2eff08
 11090008
-fbe7fd8b
+fbf5fd55
 110b0007
 fb61fedd
 110c0006
-fb200178
+fb230179
 110e0005
 04790139
 110f0004
-03f9fd6a
+03f1fd5f
 1104000c
-04d800e3
+04db00cb
 1107000a
-fc21fd6d
+fc0ffd70
 110a0008
-0441ff36
+045bff39
 110d0006
 044c0220
 1100000d
-fa8afeb6
+fa91febb
 1101000b
-04eb0155
+04f90148
 11020009
-0484ffac
+048cffa1
 1103000d
-fa46fe4d
+fa37fe56
 1105000c
-fa2afeb9
+fa34feb8
 1106000b
-054dfffc
+05490012
 1108000a
-fab7fff2
+fabe0003
 11090009
-fb2d005e
+fb37006e
 110b0008
 fb0d007f
 110c0007
-f9c20048
+f9c20042
 110e0006
 04f2ff80
 110f0005
-05e400e4
+05cf00f5
 62090000
-80fffd0b
-0083587e
+80fffd1d
+00830156
 1104000d
-0612fe9e
+060ffebb
 1107000b
 fb1e0008
 110a0009
@@ -387,12 +387,12 @@
 110d0007
 04e9003b
 620f0000
-80ff099d
-047b2d8f
+80ff09b8
+047b0113
 1100000e
 f9d800b0
 1101000c
-05bdff65
+05b9ff74
 1102000a
 04c4ff57
 58000001
@@ -405,25 +405,25 @@
 0000da64
 02000007
 1103000e
-f9b50178
+f9b1016d
 1105000d
-f9b70199
+f9b1017a
 1106000c
-058bff86
+0592ff78
 1108000b
-fa720097
+fa7d0099
 1109000a
-fbdd007a
+fbc4001d
 110b0009
 fc07ff0e
 110c0008
-f9b801e5
+f9b801e9
 110e0007
 0420ff79
 110f0006
-0659fea7
+064dfe9f
 1104000e
-06000230
+05f6021e
 1107000c
 fb3201d8
 110a000a
@@ -431,206 +431,222 @@
 110d0008
 04f4fe2a
 1100000f
-f9b9fea1
+f9c2fe99
 1101000d
-04cf0068
+04ca0051
 1102000b
 04bcfed8
 1103000f
-fa2efdf9
+fa2afdfb
 1105000e
-fa33fde4
+fa27fdfb
 1106000d
-04fe00c7
+04ed00d3
 1108000c
-fb19ff3b
+fb0fff38
 1109000b
-fafaff13
+fb17fee7
 110b000a
 fb2800b7
 110c0009
-f9cefee3
+f9cefee4
 110e0008
 04f5ff1c
 110f0007
 062d018d
 1104000f
-059cfd62
+05a0fd58
 1107000d
-fbd9fe5e
+fbd3fe5e
 110a000b
 04070110
 110d0009
-044c0179
+0454016e
 11000010
-f9eb01e3
+f9e101d6
 1101000e
-022e006a
+02220073
 1102000c
 03a600ea
 11030010
-fa07011d
+fa040127
 1105000f
-fa100189
+fa0b018a
 1109000c
 fc3dffc5
 110b000b
 fc7afe7c
 110c000a
-f9ee01fe
+f9e90202
 110e0009
-03a20074
+03af0070
 110f0008
-05eefe99
+05ecfe97
 11040010
-055d03c4
+055c03ec
 1107000e
 04a7ff2d
 110d000a
-fb4a0095
+fb550086
 11000011
-f968fe3d
+f948fe6b
 1101000f
-fb7affbc
+fb71ffb9
 1102000d
 fda20046
 11030011
-f91200b2
+f91b0089
 11050010
-f934007a
+f9320080
 22060000
 0000105f
-00ffa2be
+00ffa0a7
 1106000f
-fb6c008b
+fb5f0084
 22080000
 0000105f
-00ffa2bd
+00ffa536
 1108000e
-0493ff74
+0485ff49
 1109000d
-048e006d
+047fffd2
 110b000c
-0485009d
+045dff03
 110c000b
 f94c0108
 110e000a
-fb77ffb4
+fb6effa3
 110f0009
-06d9ff0b
+06e2ff17
 11040011
-0428fbb5
+0406fba9
 1107000f
-0594006e
+0599006a
 220a0000
 0000109f
-00000a7a
+00000a75
 110a000d
 fa8900ab
 110d000b
-fa71ff5e
+fa71ff63
 11000012
-f90e0177
+f90c014b
 11010010
-fa99fffc
+fa96ffe9
 1102000e
 fb1a0086
 11030012
-f9e1fdac
+f9b7fdf2
 11050011
-f9c5fe1a
+f9c1fe06
 11060010
-fb0b0009
+fb2bfff2
 1108000f
-04eafffb
+04f0fff1
 1109000e
-0524ff5a
+04fdff08
 110b000d
-04a4fdbd
+04fdff08
 110c000c
-f9cbfe9f
+f9cafe97
 110e000b
 fb820294
 110f000a
 061b0252
 11040012
-057b0344
+059b0313
 11070010
-04b3ffc8
+04b4ffce
 110a000e
-fb65ff76
+fb6eff6d
 110d000c
-fb62002c
+fb540036
 11000013
-f96afef3
+f969ff29
+11010011
+faab007d
 1102000f
-fbb1fe06
+fbbbfdfe
 11030013
-fa7102f4
+fa3702c7
 11050012
-fa2102cc
+fa3902ec
 11060011
-fd7affa9
+faa9fff5
 11080010
-03fcffd2
+0554ffdc
 1109000f
-0488005a
+040201d4
 110b000e
-03e2019c
+03dd0213
 110c000d
-fa3d030b
+fa390312
 110e000c
 fc1dfe63
 110f000b
-056efcc7
+0578fcb7
 11040013
-053dfddb
+0558fe13
 11070011
-0551007b
+054a006b
 110a000f
 fbd90239
 110d000d
-faadff8f
+fab7ff7d
 11000014
-fa2f005e
+fa01000b
+11010012
+fb6cfe26
 11020010
-fc680366
+fc610312
 11030014
-fa6ffd2b
+fa5ffd45
 11050013
-fa5afd42
+fa68fd1d
+11060012
+faa40004
+11080011
+0541ffe4
 11090010
-0556ff6f
+04fbfdc7
 110b000f
-0571ffa4
+04fffe02
 110c000e
-fa28fdb6
+fa2afdc3
 110e000d
-fb00022a
+fb040238
 110f000c
-059d02a3
+059502ac
 11040014
-062e00f2
+063e00c0
+11070012
+050cfe9e
 110a0010
 fb32fe69
 110d000e
-faf4015a
+faf30161
 70100b64
 11000015
-f9ad0065
+f9be00ce
+11010013
+fad7016b
 11020011
 fb1bfebe
 11030015
-fb3b0248
+fb2d0216
 11050014
-fb490250
+fb51024c
+11060013
+faafffd2
+11080012
+055d000a
 11090011
-045101c7
+0439019c
 110b0010
-04c30023
+0439019c
 110c000f
-fb4d0279
+fb320269
 110e000e
 fbc6fe63
 110f000d
-04bffdc2
+04c4fdbe
diff -ruN -x __pycache__ a/tests/cases_160/bpsk_sides/expect.hex b/tests/cases_160/bpsk_sides/expect.hex
--- a/tests/cases_160/bpsk_sides/expect.hex
+++ b/tests/cases_160/bpsk_sides/expect.hex
@@ -12,7 +12,7 @@
 fd2a01f3
 22000000
 0000057f
-00006c3d
+00006c40
 11000004
 fd1c01f3
 11000005
diff -ruN -x __pycache__ a/tests/cases_160/one_emitter/expect.hex b/tests/cases_160/one_emitter/expect.hex
--- a/tests/cases_160/one_emitter/expect.hex
+++ b/tests/cases_160/one_emitter/expect.hex
@@ -23,9 +23,9 @@
 11000007
 03270169
 11000008
-035b029d
+035e0293
 11000009
-03b90088
+03bb0091
 1100000a
 03840132
 1100000b
diff -ruN -x __pycache__ a/tests/cases_160/reacquire/expect.hex b/tests/cases_160/reacquire/expect.hex
--- a/tests/cases_160/reacquire/expect.hex
+++ b/tests/cases_160/reacquire/expect.hex
@@ -21,7 +21,7 @@
 0451ff9d
 22010000
 0000063f
-0000efd1
+0000efd2
 11010001
 fc8fff7c
 11000004
@@ -36,11 +36,11 @@
 fc0200cb
 22020000
 0000073f
-00ffefb0
+00ffefb1
 11020001
 fcc2fe73
 11000006
-0448ffeb
+0446ffe6
 11010004
 fc09ff26
 11020002
@@ -53,7 +53,7 @@
 31040049
 00027976
 11000007
-043a006a
+0443006f
 11010005
 fbce000e
 11020003
@@ -74,20 +74,20 @@
 11000009
 0451004f
 11010007
-fc0c0064
+fc0c0069
 11020005
 fc9700c4
 11030003
 0396ff37
 22040000
 0000093f
-00ff0c71
+00ff0c72
 11040001
 02b201c4
 1100000a
 0446ffff
 11010008
-fc0cff51
+fc0aff45
 11020006
 fbdbfed4
 11030004
@@ -97,25 +97,25 @@
 1100000b
 044b0025
 11010009
-fc130077
+fc0f0080
 11020007
 fc6a00e0
 11030005
 0397ff54
 22040000
 00000a3f
-00ff0a68
+00ff0a6a
 11040003
 02fc000d
 22050000
 00000a3f
-0000f5b7
+0000f5b8
 11050001
 034efff0
 1100000c
 04480001
 1101000a
-fbefff4d
+fbefff55
 11020008
 fbdafed9
 11030006
@@ -134,7 +134,7 @@
 1100000d
 044f0031
 1101000b
-fc030041
+fc09003b
 11020009
 fc8600d4
 11030007
@@ -142,23 +142,23 @@
 11040005
 033b0093
 11050003
-039a00bc
+039e00bc
 11060001
 02760034
 1100000e
 045cfffd
 1101000c
-fc23ff93
+fc1aff8d
 1102000a
-fbe3fefc
+fbd4ff24
 11030008
 02cc00c1
 11040006
-02c0fec8
+02c1fecf
 11050004
-0327ffc4
+0334ffc2
 11060002
-0361ff6b
+0363ff69
 22070000
 00000bbf
 00000000
@@ -170,14 +170,14 @@
 1100000f
 043f004b
 1101000d
-fbfc004d
+fbfd0049
 1102000b
 fc7600cf
 11030009
 039bff49
 11040007
-032f00be
+033900b1
 11050005
-039a0043
+03960043
 11060003
-025d0099
+025b00a1
diff -ruN -x __pycache__ a/tests/cases_160/regs_errors/expect.hex b/tests/cases_160/regs_errors/expect.hex
--- a/tests/cases_160/regs_errors/expect.hex
+++ b/tests/cases_160/regs_errors/expect.hex
@@ -8,7 +8,7 @@
 00000000
 00470000
 00000100
-00008a86
+00008a97
 0004000f
 59000010
 00000000
@@ -132,13 +132,13 @@
 0060ffde
 62080000
 8000016a
-0097145c
+009700ad
 70100b64
 51000018
 00000103
 22080000
 0000069f
-000000eb
+000000ec
 11080003
 ffbeff8d
 70110b64
diff -ruN -x __pycache__ a/tests/cases_160/replace_adjacent/expect.hex b/tests/cases_160/replace_adjacent/expect.hex
--- a/tests/cases_160/replace_adjacent/expect.hex
+++ b/tests/cases_160/replace_adjacent/expect.hex
@@ -26,11 +26,11 @@
 3106023c
 0002b2ee
 11000005
-05040014
+05050010
 11000006
-04fd0024
+04fe0028
 310703b4
 0001db29
 70100b64
 11000007
-04fd006b
+04fd006f
diff -ruN -x __pycache__ a/tests/cases_160/reuse/expect.hex b/tests/cases_160/reuse/expect.hex
--- a/tests/cases_160/reuse/expect.hex
+++ b/tests/cases_160/reuse/expect.hex
@@ -49,6 +49,6 @@
 04e7f9d5
 22060000
 0000063f
-0000c813
+0000c814
 11060002
 05e9020e
diff -ruN -x __pycache__ a/tests/cases_160/tracking/expect.hex b/tests/cases_160/tracking/expect.hex
--- a/tests/cases_160/tracking/expect.hex
+++ b/tests/cases_160/tracking/expect.hex
@@ -2,14 +2,14 @@
 70030000
 22000000
 000000df
-0000c410
+0000c411
 11000001
 035cff9b
 11000002
 03bd0065
 22030000
 0000011f
-00fee86d
+00fee86e
 11030001
 03a9008d
 22050000
@@ -55,8 +55,8 @@
 110d0000
 03c2000e
 62000000
-8000c575
-01960a7e
+8000c57b
+01960081
 11000006
 03b4ff8b
 11030005
@@ -70,8 +70,8 @@
 110d0001
 02fc00a3
 62080000
-8000d042
-01d604ce
+8000d046
+01d6004f
 11000007
 041100a2
 11030006
@@ -110,19 +110,19 @@
 0345fff4
 22030000
 0000031f
-00fedf13
+00fedf1d
 11030009
-fdcd0022
+fdd2002c
 22050000
 0000031f
-00fed154
+00fed133
 11050008
-fdd2ffe6
+fdcfffdc
 11080007
 fcb70031
 220d0000
 0000031f
-00fed857
+00fed85a
 110d0005
 fdb3ffff
 620f0000
@@ -133,7 +133,7 @@
 1103000a
 fceeff5c
 11050009
-fd1fff1d
+fd29ff1a
 11080008
 fca100b4
 110d0006
@@ -142,28 +142,28 @@
 8000d49d
 00260000
 1100000c
-03b2002e
+03b00029
 1103000b
-fcd6ffdf
+fcd7ffd5
 1105000a
-fce9ffbc
+fceaffbd
 11080009
 fc53ffe3
 110d0007
 fcd1ffc9
 220f0000
 000003bf
-0000e1ad
+0000e1ae
 110f0001
 02c1ffd0
 1100000d
 02d5ffe5
 1103000c
-fd46003a
+fd3e0034
 1108000a
 fd2a001a
 110d0008
-fd470016
+fd46001e
 22050000
 000003ff
 0000cba1
@@ -172,16 +172,16 @@
 110f0002
 026dfe58
 1100000e
-02ceff9c
+02d2ff9c
 1103000d
-fd340038
+fd2c0042
 62050000
 8000cba1
 01b60000
 1108000b
 fd300067
 110d0009
-fd330022
+fd360016
 11050001
 fd23ff44
 110f0003
@@ -191,7 +191,7 @@
 1108000c
 fca2fea0
 110d000a
-fcf10021
+fcfa0022
 11050002
 fc6affe4
 110f0004
@@ -199,7 +199,7 @@
 1108000d
 fcd30048
 110d000b
-fd1d0007
+fd290015
 11050003
 fcac0113
 110f0005
@@ -211,10 +211,10 @@
 110f0006
 0303002e
 1108000f
-fbdaffbd
+fbd4ffc4
 220d0000
 0000051f
-00fedea8
+00fedeb6
 110d000d
 0328ff0f
 11050005
@@ -230,15 +230,15 @@
 110f0008
 02fefefa
 11080011
-fc4100c3
+fc4300b5
 110d000f
 034bffd6
 11050007
 fca50021
 110f0009
-035bffe6
+035effe6
 11080012
-fc9fff42
+fc97ff43
 110d0010
 0322ff9e
 11050008
@@ -246,7 +246,7 @@
 110f000a
 03eb00de
 11080013
-fbc5001d
+fbd0002d
 110d0011
 035b0072
 11050009
@@ -254,17 +254,17 @@
 110f000b
 0430ff9f
 11080014
-fc1c0046
+fc1a003e
 110d0012
-030bffc1
+030bffb9
 1105000a
 fcc20148
 110f000c
-033dfebd
+033bfebb
 11080015
-fcc60002
+fcc80003
 110d0013
-039f006a
+039a006d
 1105000b
 fcb7fede
 110f000d
@@ -276,10 +276,10 @@
 110f000e
 03c4ff8d
 11080017
-fcb4015b
+fcba0158
 220d0000
 0000071f
-00feda36
+00feda34
 110d0015
 fd97ff2c
 1105000d
@@ -287,15 +287,15 @@
 110f000f
 02f6ff37
 11080018
-fcadff62
+fcafff69
 110d0016
 fcc5ffd8
 1105000e
 fc64ff0b
 110f0010
-039700cf
+039400ce
 11080019
-fc7bff66
+fc76ff63
 110d0017
 fd1f0045
 1105000f
@@ -305,15 +305,15 @@
 1108001a
 fc190072
 110d0018
-fcbbff79
+fcb7ff61
 11050010
 fc17004f
 110f0012
-03e5ffa8
+03e4ffac
 1108001b
 fca20087
 110d0019
-fd85ffca
+fd80ffdd
 11050011
 fd1a0073
 110f0013
@@ -321,24 +321,24 @@
 1108001c
 fd46ff2a
 110d001a
-fd9201a2
+fda101c8
 1108001d
-0396fff0
+0395ffe2
 110d001b
-fd02ff7f
+fd12ff62
 22050000
 000008bf
-0000cc00
+0000cc0c
 11050013
 03410141
 220f0000
 000008bf
-0000d035
+0000d024
 110f0015
-fc9bfeee
+fca0feeb
 1108001e
-03b3ff8f
+03b2ff9a
 11050014
 03a5ff99
 110f0016
-fc5c0076
+fc4e006d
diff -ruN -x __pycache__ a/tests/cases_160/traffic/expect.hex b/tests/cases_160/traffic/expect.hex
--- a/tests/cases_160/traffic/expect.hex
+++ b/tests/cases_160/traffic/expect.hex
@@ -1,8 +1,8 @@
-160
+162
 70030000
 22030000
 000000ff
-00feced4
+00feced5
 11030001
 030fff76
 22050000
@@ -10,6 +10,11 @@
 00fed7a6
 11050000
 fcbaff56
+22000000
+0000013f
+0000bf63
+11000003
+fd870174
 11030002
 02da00c1
 11050001
@@ -19,11 +24,8 @@
 0000cfed
 11080000
 0204fd45
-22000000
-0000017f
-0000bc4e
 11000004
-fd08ffb9
+fd08fe8a
 11030003
 02bd000b
 11050002
@@ -36,7 +38,7 @@
 110a0000
 03080171
 11000005
-fd3fff09
+fd1fff5c
 11030004
 0315ffed
 11050003
@@ -46,9 +48,9 @@
 110a0001
 02dd003f
 11000006
-fc68fff7
+fc790074
 11030005
-0367002b
+03600023
 11050004
 fca6ffe0
 11080003
@@ -57,13 +59,13 @@
 0384fefd
 220d0000
 000001ff
-00fee407
+00fee408
 110d0001
 fd65ff99
 11000007
-fc70ffdb
+fc7affd3
 11030006
-03220141
+031b013b
 11050005
 fcd1fec4
 11080004
@@ -73,9 +75,9 @@
 110d0002
 fcb9ffd3
 11000008
-fc9bffdd
+fc91ff91
 11030007
-029eff86
+028dffad
 11050006
 fd6c0093
 11080005
@@ -85,9 +87,9 @@
 110d0003
 fd5500cd
 11000009
-fc2affdd
+fc2bffda
 11030008
-0345ff5f
+033aff4b
 11050007
 fcd100d7
 11080006
@@ -97,52 +99,52 @@
 110d0004
 fcd600c8
 1100000a
-fc290042
+fc340077
 11080007
 03cdff86
 110a0006
 03b9ff76
 1100000b
-fd28fef3
+fd29fee7
 22030000
 0000033f
-00fed411
+00fed40e
 1103000a
 fdc70038
 22050000
 0000033f
-00fed800
+00fed815
 11050009
-0238ffc7
+023fffcd
 11080008
 02db00fb
 110a0007
 02e00105
 220d0000
 0000033f
-00fee0c0
+00fee0c5
 110d0006
 0236ffae
 1100000c
-fc76ffe7
+fc77ffec
 1103000b
-fcb00049
+fcb8004c
 1105000a
-0350ff9e
+0357ffa1
 11080009
-038cfff4
+038afff2
 110a0008
 0392ffe9
 110d0007
 0340ff43
 1100000d
-fced0089
+fcf9009c
 1103000c
-fd60ff78
+fd6cff7a
 1105000b
-029b0085
+02960074
 1108000a
-0305ff54
+030aff58
 110a0009
 030aff3e
 110d0008
@@ -150,9 +152,9 @@
 1100000e
 fd29ff86
 1103000d
-fd68fff5
+fd6dffeb
 1105000c
-028e000f
+02970005
 1108000b
 02da006f
 110a000a
@@ -160,13 +162,13 @@
 110d0009
 02a1ffeb
 1100000f
-fcabff8f
+fc9cffa0
 1103000e
-fd8affd9
+fd89ffdb
 1105000d
-0271000b
+0279000e
 1108000c
-03710034
+036b002d
 110a000b
 0367001f
 110d000a
@@ -176,33 +178,33 @@
 1103000f
 fd5f005f
 1105000e
-02a0ff89
+02aaff8a
 1108000d
-032a0080
+03250080
 110a000c
 03250076
 110d000b
 028aff68
 11000011
-fcca0023
+fcce001e
 11030010
 fd3eff79
 1105000f
-02bc0059
+02c50071
 1108000e
 0349ffb8
 110a000d
 0346ffc1
 110d000c
-02bd005f
+02c10066
 11000012
-fcc80063
+fcce006d
 11030011
 fd22ffcf
 11050010
-02d40048
+02d80040
 1108000f
-0329ff7b
+0330ff83
 110a000e
 032aff7a
 110d000d
@@ -212,142 +214,142 @@
 11030012
 fd860050
 11050011
-0266ffc3
+026bffb5
 11080010
-031100be
+031c00bc
 110a000f
 031e00b7
 110d000e
-0269ffb3
+0273ff95
 11000014
 fc7eff84
 11030013
-fc86ffca
+fc80ffd1
 11050012
-0386fffe
+03880003
 11080011
-037d0066
+037a0067
 110a0010
 03890053
 110d000f
-0378fff1
+03790009
 11000015
-fce40090
+fcdd0096
 11030014
-fd57ff94
+fd5aff8e
 11050013
-02ae006c
+02a80076
 11080012
 0316ff45
 110a0011
 0316ff41
 110d0010
-02b10050
+02b4005c
 11000016
-fc8c0057
+fc860057
 11030015
-fd09ff60
+fd09ff4f
 11050014
-02f50096
+0300008f
 11080013
-036cffa0
+0372ffa0
 110a0012
 0372ffa0
 110d0011
-0301008d
+02fb007c
 11000017
-fcaeffa2
+fcabffb8
 11030016
-fd9a005c
+fd9c0072
 11050015
 0265ffa3
 11080014
-035a0040
-110a0013
 03510037
+110a0013
+03510030
 110d0012
-025bff7b
+0269ff7a
 11000018
-fcacffeb
+fca9ffe9
 11030017
-fd8d0076
+fd910077
 11050016
-0265ff77
+0269ff7e
 11080015
-0352000c
+03540008
 110a0014
 03540008
 110d0013
-0261ff77
+026eff8a
 11000019
-fcadff9e
+fcb0ff8c
 11030018
-fd34ffe5
+fd37ffe8
 11050017
-02cafffb
+02c90011
 11080016
-0349005c
+03520061
 110a0015
-034f0050
+034d004e
 110d0014
-02d7fff2
+02dcfffe
 1100001a
-fd2d0036
+fd23004d
 11030019
-0275ff3a
+0275ff42
 11050018
-fd8d00c5
+fd9300c3
 11080017
 02d1ffb1
 110a0016
 02d1ffb1
 110d0015
-fd9c00dc
+fda500f3
 1100001b
-fc23feff
+fc29feee
 1103001a
-03a80002
+03ad000f
 11050019
-fc57fffd
+fc510007
 11080018
-03d300f9
-110a0017
 03cb00f4
+110a0017
+03d700fc
 110d0016
-fc5a0022
+fc620014
 1100001c
-fccc005b
+fccc005f
 1103001b
-02e401c3
+02f101b6
 1105001a
-fd14fe41
+fd0afe40
 11080019
-0337ff95
+033fff9a
 110a0018
-0330ff8b
+0331ff89
 110d0017
-fd10fe34
+fd20fe36
 1100001d
-fc850006
+fc810027
 1103001c
-02a3ff76
+02a9ff7d
 1105001b
 fd5f008c
 1108001a
-037fffd0
+037cffdb
 110a0019
 037fffd0
 110d0018
-fd5f0094
+fd5b0074
 1100001e
-fc3aff78
+fc3aff62
 1103001d
-0317ff18
+0319ff17
 1105001c
-fcf100ea
+fcf200ed
 1108001b
-03c0009e
+03b9009c
 110a001a
-03c5009d
+03c1009b
 110d0019
-fce20107
+fcf3010d
diff -ruN -x __pycache__ a/tests/cases_160/workload/expect.hex b/tests/cases_160/workload/expect.hex
--- a/tests/cases_160/workload/expect.hex
+++ b/tests/cases_160/workload/expect.hex
@@ -1,4 +1,4 @@
-27b
+28b
 70030000
 70100b64
 31000025
@@ -35,7 +35,7 @@
 068e0087
 22050000
 000008df
-00ff0b68
+00ff0b69
 11050001
 0401fca5
 11040002
@@ -52,7 +52,7 @@
 05e300f4
 22060000
 0000095f
-00ff91da
+00ff91db
 11060001
 03fb02b5
 22080000
@@ -134,7 +134,7 @@
 faa8fdf9
 220b0000
 00000adf
-00ffeaf2
+00ffeaf3
 110b0001
 faceffa8
 11040006
@@ -149,13 +149,13 @@
 110d0000
 05aeff1e
 11000007
-02a3fde5
+02a3fde1
 11010005
 05b80076
 11020003
 0401ff9a
 11060005
-05a8fed1
+05aafeca
 11080004
 faca025f
 11090003
@@ -171,41 +171,41 @@
 110d0001
 051f0108
 11000008
-fabc00b6
+fabf00bb
 11010006
 04e30189
 11020004
 047c000c
 22030000
 00000bdf
-00fef9ce
+00fef9d3
 11030008
 fb80020c
 22050000
 00000bdf
-00ff075d
+00ff0763
 11050007
-fc2302dd
+fc1f02e4
 11060006
-04a901e4
+04b401ee
 11080005
-fb9dfdd1
+fb98fdd4
 11090004
 fbd3fffd
 110b0003
 fc09ff78
 220c0000
 00000bdf
-00ff2bc2
+00ff2bc3
 110c0002
 fbe7fd54
 220e0000
 00000bdf
-0000201e
+0000201f
 110e0001
 0327fff3
 11040008
-05a30179
+059f0168
 11070006
 fab2fffe
 110a0004
@@ -214,7 +214,7 @@
 055efea9
 70100b64
 11000009
-fa3ffd13
+fa49fd16
 11010007
 0538ff76
 11020005
@@ -222,26 +222,26 @@
 11030009
 fadafc31
 11050008
-fac3fcb2
+faccfca8
 11060007
-049bfea3
+049bfeab
 11080006
-fb690191
+fb6b018e
 11090005
-fb220074
+fb19006d
 110b0004
-fc91037c
+fc910380
 110c0003
 fb7004cc
 110e0002
 028afbdb
 220f0000
 00000c5f
-00ff136d
+00ff136e
 110f0001
 0619fe6f
 11040009
-063bfd74
+064efd95
 11070007
 fa99ffb7
 110a0005
@@ -249,21 +249,21 @@
 110d0003
 05260179
 1100000a
-fbe003bb
+fbe203b0
 11010008
-0592027f
+0597027c
 11020006
 04100082
 1103000a
-fc780439
+fc75043d
 11050009
-fc710449
+fc7c0454
 11060008
-062c01eb
+063b01df
 11080007
 f9cbfe38
 11090006
-fc3afe52
+fc2ffe8d
 110c0004
 fadd001e
 110e0003
@@ -271,115 +271,115 @@
 110f0002
 0594fdf4
 1104000a
-057d01cf
+05aa01ad
 11070008
-f9edfe53
+f9eafe5c
 110a0006
 0427fe5c
 110d0004
 060c00dc
 1100000b
-fb3afcbe
+fb3afcb1
 11010009
 05c0ff0f
 11020007
 04a0ff95
 1103000b
-fba7fc8c
+fb9dfc89
 1105000a
-fb80fcbb
+fb80fcae
 11060009
-0537fe44
+0533fe44
 11080008
-fab20215
+faae021c
 11090007
 fb340186
 220b0000
 00000d5f
-00fff781
+00fff76a
 110b0006
-fb750044
+fb4a001a
 110c0005
 f99400dc
 110e0004
-03fffd57
+03f5fd57
 110f0003
 05a00295
 62000000
-80ff03fd
-034bb112
+80ff0441
+034b023d
 1104000b
-05c4ff34
+05d1ff4d
 11070009
-face0340
+fac10335
 110a0007
-050900ff
+050800fa
 110d0005
 058dfd8e
 1100000c
-fb6e0232
+fb77023f
 1101000a
-053f0088
+0540008e
 11020008
 04d7014a
 62050000
-80ff08d0
-058b8803
+80ff08f8
+058b01c5
 1103000c
 fbe0021d
 1105000b
-fc0a0259
+fc060269
 1106000a
-04f6010f
+04f60106
 11080009
-fb2eff13
+fb2eff08
 11090008
-fbe7fd8b
+fbf5fd55
 110b0007
 fb61fedd
 110c0006
-fb200178
+fb230179
 110e0005
 04790139
 110f0004
-03f9fd6a
+03f1fd5f
 1104000c
-04d800e3
+04db00cb
 1107000a
-fc21fd6d
+fc0ffd70
 110a0008
-0441ff36
+045bff39
 110d0006
 044c0220
 1100000d
-fa8afeb6
+fa91febb
 1101000b
-04eb0155
+04f90148
 11020009
-0484ffac
+048cffa1
 1103000d
-fa46fe4d
+fa37fe56
 1105000c
-fa2afeb9
+fa34feb8
 1106000b
-054dfffc
+05490012
 1108000a
-fab7fff2
+fabe0003
 11090009
-fb2d005e
+fb37006e
 110b0008
 fb0d007f
 110c0007
-f9c20048
+f9c20042
 110e0006
 04f2ff80
 110f0005
-05e400e4
+05cf00f5
 62090000
-80fffd0b
-0083587e
+80fffd1d
+00830156
 1104000d
-0612fe9e
+060ffebb
 1107000b
 fb1e0008
 110a0009
@@ -387,12 +387,12 @@
 110d0007
 04e9003b
 620f0000
-80ff099d
-047b2d8f
+80ff09b8
+047b0113
 1100000e
 f9d800b0
 1101000c
-05bdff65
+05b9ff74
 1102000a
 04c4ff57
 58000001
@@ -405,25 +405,25 @@
 0000da64
 02000007
 1103000e
-f9b50178
+f9b1016d
 1105000d
-f9b70199
+f9b1017a
 1106000c
-058bff86
+0592ff78
 1108000b
-fa720097
+fa7d0099
 1109000a
-fbdd007a
+fbc4001d
 110b0009
 fc07ff0e
 110c0008
-f9b801e5
+f9b801e9
 110e0007
 0420ff79
 110f0006
-0659fea7
+064dfe9f
 1104000e
-06000230
+05f6021e
 1107000c
 fb3201d8
 110a000a
@@ -431,206 +431,222 @@
 110d0008
 04f4fe2a
 1100000f
-f9b9fea1
+f9c2fe99
 1101000d
-04cf0068
+04ca0051
 1102000b
 04bcfed8
 1103000f
-fa2efdf9
+fa2afdfb
 1105000e
-fa33fde4
+fa27fdfb
 1106000d
-04fe00c7
+04ed00d3
 1108000c
-fb19ff3b
+fb0fff38
 1109000b
-fafaff13
+fb17fee7
 110b000a
 fb2800b7
 110c0009
-f9cefee3
+f9cefee4
 110e0008
 04f5ff1c
 110f0007
 062d018d
 1104000f
-059cfd62
+05a0fd58
 1107000d
-fbd9fe5e
+fbd3fe5e
 110a000b
 04070110
 110d0009
-044c0179
+0454016e
 11000010
-f9eb01e3
+f9e101d6
 1101000e
-022e006a
+02220073
 1102000c
 03a600ea
 11030010
-fa07011d
+fa040127
 1105000f
-fa100189
+fa0b018a
 1109000c
 fc3dffc5
 110b000b
 fc7afe7c
 110c000a
-f9ee01fe
+f9e90202
 110e0009
-03a20074
+03af0070
 110f0008
-05eefe99
+05ecfe97
 11040010
-055d03c4
+055c03ec
 1107000e
 04a7ff2d
 110d000a
-fb4a0095
+fb550086
 11000011
-f968fe3d
+f948fe6b
 1101000f
-fb7affbc
+fb71ffb9
 1102000d
 fda20046
 11030011
-f91200b2
+f91b0089
 11050010
-f934007a
+f9320080
 22060000
 0000105f
-00ffa2be
+00ffa0a7
 1106000f
-fb6c008b
+fb5f0084
 22080000
 0000105f
-00ffa2bd
+00ffa536
 1108000e
-0493ff74
+0485ff49
 1109000d
-048e006d
+047fffd2
 110b000c
-0485009d
+045dff03
 110c000b
 f94c0108
 110e000a
-fb77ffb4
+fb6effa3
 110f0009
-06d9ff0b
+06e2ff17
 11040011
-0428fbb5
+0406fba9
 1107000f
-0594006e
+0599006a
 220a0000
 0000109f
-00000a7a
+00000a75
 110a000d
 fa8900ab
 110d000b
-fa71ff5e
+fa71ff63
 11000012
-f90e0177
+f90c014b
 11010010
-fa99fffc
+fa96ffe9
 1102000e
 fb1a0086
 11030012
-f9e1fdac
+f9b7fdf2
 11050011
-f9c5fe1a
+f9c1fe06
 11060010
-fb0b0009
+fb2bfff2
 1108000f
-04eafffb
+04f0fff1
 1109000e
-0524ff5a
+04fdff08
 110b000d
-04a4fdbd
+04fdff08
 110c000c
-f9cbfe9f
+f9cafe97
 110e000b
 fb820294
 110f000a
 061b0252
 11040012
-057b0344
+059b0313
 11070010
-04b3ffc8
+04b4ffce
 110a000e
-fb65ff76
+fb6eff6d
 110d000c
-fb62002c
+fb540036
 11000013
-f96afef3
+f969ff29
+11010011
+faab007d
 1102000f
-fbb1fe06
+fbbbfdfe
 11030013
-fa7102f4
+fa3702c7
 11050012
-fa2102cc
+fa3902ec
 11060011
-fd7affa9
+faa9fff5
 11080010
-03fcffd2
+0554ffdc
 1109000f
-0488005a
+040201d4
 110b000e
-03e2019c
+03dd0213
 110c000d
-fa3d030b
+fa390312
 110e000c
 fc1dfe63
 110f000b
-056efcc7
+0578fcb7
 11040013
-053dfddb
+0558fe13
 11070011
-0551007b
+054a006b
 110a000f
 fbd90239
 110d000d
-faadff8f
+fab7ff7d
 11000014
-fa2f005e
+fa01000b
+11010012
+fb6cfe26
 11020010
-fc680366
+fc610312
 11030014
-fa6ffd2b
+fa5ffd45
 11050013
-fa5afd42
+fa68fd1d
+11060012
+faa40004
+11080011
+0541ffe4
 11090010
-0556ff6f
+04fbfdc7
 110b000f
-0571ffa4
+04fffe02
 110c000e
-fa28fdb6
+fa2afdc3
 110e000d
-fb00022a
+fb040238
 110f000c
-059d02a3
+059502ac
 11040014
-062e00f2
+063e00c0
+11070012
+050cfe9e
 110a0010
 fb32fe69
 110d000e
-faf4015a
+faf30161
 70100b64
 11000015
-f9ad0065
+f9be00ce
+11010013
+fad7016b
 11020011
 fb1bfebe
 11030015
-fb3b0248
+fb2d0216
 11050014
-fb490250
+fb51024c
+11060013
+faafffd2
+11080012
+055d000a
 11090011
-045101c7
+0439019c
 110b0010
-04c30023
+0439019c
 110c000f
-fb4d0279
+fb320269
 110e000e
 fbc6fe63
 110f000d
-04bffdc2
+04c4fdbe
