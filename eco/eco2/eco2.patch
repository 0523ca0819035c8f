diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -93,8 +93,8 @@
       "+test=reset_pixel",
       "+test=reset_core",
       "+test=backpressure",
-      "+test=reset_pixel +fill=8",
-      "+test=reset_pixel +fill=16"
+      "+test=reset_pixel +fill=16",
+      "+test=eco2_rounding"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -210,10 +210,44 @@
 
    v = (acc + b)           as 32-bit two's complement
    P = v * m               signed 48 bits
-   R = (P + (s > 0 ? 2^(s-1) : 0)) >>> s
+   F = P >>> s             the arithmetic shift, rounded down
+   D = P - F * 2^s         the dropped part, 0 <= D < 2^s
+   R = F + 1               when s > 0 and D > 2^(s-1), or D = 2^(s-1) and F is odd
+   R = F                   otherwise
    y = sat8(R)
 
-The rounding is half up. Layers with a skip then form
+The rounding is half to even, for either sign of ``P``, and a shift of 0
+leaves ``R = P``. The saturation follows the rounding.
+
+.. list-table:: examples with ``s = 2``
+   :header-rows: 1
+
+   * - ``P``
+     - ``P / 4``
+     - ``R``
+     - ``y``
+   * - 5, 6, 7
+     - 1.25, 1.5, 1.75
+     - 1, 2, 2
+     - 1, 2, 2
+   * - 9, 10, 11
+     - 2.25, 2.5, 2.75
+     - 2, 2, 3
+     - 2, 2, 3
+   * - -5, -6, -7
+     - -1.25, -1.5, -1.75
+     - -1, -2, -2
+     - -1, -2, -2
+   * - -9, -10, -11
+     - -2.25, -2.5, -2.75
+     - -2, -2, -3
+     - -2, -2, -3
+   * - 506, 510, -510, -514
+     - 126.5, 127.5, -127.5, -128.5
+     - 126, 128, -128, -128
+     - 126, 127, -128, -128
+
+Layers with a skip then form
 ``y = sat8(y + skip)``, where ``skip`` is the INT8 skip value at the same row,
 position and channel. Layers with ReLU finally take ``max(y, 0)``.
 
diff -ruN a/model/network.py b/model/network.py
--- a/model/network.py
+++ b/model/network.py
@@ -17,7 +17,7 @@
 WORD_BYTES = 64
 
 # requantization rounding, "half_up" before the second ECO and "half_even" after it
-ROUNDING = "half_up"
+ROUNDING = "half_even"
 
 
 class Layer:
diff -ruN a/rtl/requant_round.sv b/rtl/requant_round.sv
--- a/rtl/requant_round.sv
+++ b/rtl/requant_round.sv
@@ -1,13 +1,16 @@
 module requant_round (
   input  logic signed [9:0] value,
   input  logic              round_bit,
+  input  logic              sticky,
   output logic signed [7:0] result
 );
 
-  // half up: add the first bit below the cut
+  // half to even: up above half, and at half only from an odd value
+  logic               round_up;
   logic signed [10:0] rounded;
 
-  assign rounded = 11'(value) + {10'd0, round_bit};
+  assign round_up = round_bit && (sticky || value[0]);
+  assign rounded = 11'(value) + {10'd0, round_up};
 
   always_comb begin
     if (rounded > 11'sd127) begin
diff -ruN a/rtl/requant_unit.sv b/rtl/requant_unit.sv
--- a/rtl/requant_unit.sv
+++ b/rtl/requant_unit.sv
@@ -137,19 +137,26 @@
     end
   end
 
-  // shift, keep the first dropped bit, and clamp to ten bits
+  // shift, keep the first dropped bit and whether any bit below it is set, and clamp to ten bits
   logic signed [48:0] shifted;
+  logic [29:0]        sticky_mask;
   logic signed [9:0]  clamped;
   logic               round_bit;
+  logic               sticky;
 
   assign shifted = $signed({product, 1'b0}) >>> shift[4];
 
+  // bits below the first dropped one, none for a shift of 0 or 1
+  assign sticky_mask = 30'h3fffffff >> (5'd31 - shift[4]);
+
   always_ff @(posedge gated_clk) begin
     if (reset) begin
       clamped <= '0;
       round_bit <= 1'b0;
+      sticky <= 1'b0;
     end else begin
       round_bit <= shifted[0];
+      sticky <= (product[29:0] & sticky_mask) != 30'd0;
       if (shifted[48:9] == {40{shifted[48]}}) begin
         clamped <= shifted[10:1];
       end else if (shifted[48]) begin
@@ -166,6 +173,7 @@
   requant_round u_round (
     .value    (clamped),
     .round_bit(round_bit),
+    .sticky   (sticky),
     .result   (rounded)
   );
 
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -229,6 +229,14 @@
      - as ``reset_pixel``, with the FIFO half full at the reset
    * - ``+test=reset_pixel +fill=16``
      - as ``reset_pixel``, with the FIFO full at the reset
+   * - ``+test=eco2_rounding``
+     - four frames under the rounding weight sets: ties and the values one
+       step either side of them in the stem at shifts 2, 20 and 31, negative
+       ties in the head, and ties next to saturation at both ends
+
+The bench allows twelve runs, so ``+test=reset_pixel +fill=8`` runs as an extra
+bench of the sign-off configuration of this revision, which counts it for
+coverage and mutants.
 
 With ``+fill=N`` the last N words before the first pixel reset come on a
 ``clk_pixel`` of a tenth of the core period. The core cannot drain them that
diff -ruN a/tests/cases/backpressure/expected.hex b/tests/cases/backpressure/expected.hex
--- a/tests/cases/backpressure/expected.hex
+++ b/tests/cases/backpressure/expected.hex
@@ -1,17 +1,17 @@
 // generated by model/generate.py; do not edit
 // packet 0, frame 0, fit
 00000000 fffffeff 00000000
-c0b00bfc ffffffff c0b00bfa
-c0acbee6 ffffffff c0acbee1
-41deec51 ffffffff 41deec51
-4121ea7a ffffffff 4121ea77
-41d089d9 ffffffff 41d089d9
-40d36276 ffffffff 40d36276
-428b3da8 ffffffff 428b3dae
-4060c640 ffffffff 4060c670
-41c272f0 ffffffff 41c272ef
+c0b17b0d ffffffff c0b17b08
+c0ad172b ffffffff c0ad172a
+41df60ef ffffffff 41df60ee
+412215d6 ffffffff 412215d5
+41d06bca ffffffff 41d06bca
+40d40eb3 ffffffff 40d40eb3
+428aaa10 ffffffff 428aaa11
+405b9780 ffffffff 405b9790
+41c24112 ffffffff 41c24111
 00000001 00ffffff 00000000
-0034006c ffffffff 00000000
+0034006b ffffffff 00000000
 // packet 1, frame 1, fit
 00010000 fffffeff 00000000
 c04e58fa ffffffff c04e58fb
@@ -27,17 +27,17 @@
 0024005e ffffffff 00000000
 // packet 2, frame 2, fit
 00020000 fffffeff 00000000
-be28c7f8 ffffffff be28c7ff
-c0a31bee ffffffff c0a31bed
-42048072 ffffffff 42048072
-411fb372 ffffffff 411fb371
-41fc577a ffffffff 41fc577a
-40d134be ffffffff 40d134be
-4297d540 ffffffff 4297d542
-409cc5e0 ffffffff 409cc5ca
-41cc47b6 ffffffff 41cc47b4
+be6fccfc ffffffff be6fcd9d
+c0a392ce ffffffff c0a392c4
+4204d804 ffffffff 4204d805
+411fe965 ffffffff 411fe95f
+41fbd226 ffffffff 41fbd226
+40d0e029 ffffffff 40d0e029
+42972a68 ffffffff 42972a69
+409d5a60 ffffffff 409d5a5a
+41ca5a2a ffffffff 41ca5a2b
 00000001 00ffffff 00000000
-00300066 ffffffff 00000000
+00300064 ffffffff 00000000
 // packet 3, frame 3, fit
 00030000 fffffeff 00000000
 4026a6a7 ffffffff 4026a6af
@@ -53,15 +53,15 @@
 00340075 ffffffff 00000000
 // packet 4, frame 4, fit
 00040000 fffffeff 00000000
-40987f97 ffffffff 40987f9f
-c08b6deb ffffffff c08b6deb
-421b9e1d ffffffff 421b9e1c
-4116e93c ffffffff 4116e93b
-420c759f ffffffff 420c759f
-40b8dd68 ffffffff 40b8dd68
-42ab1f50 ffffffff 42ab1f4c
-406f0b40 ffffffff 406f0b68
-41cd0fcc ffffffff 41cd0fcd
+409a5b26 ffffffff 409a5b27
+c08bb694 ffffffff c08bb690
+421b55b1 ffffffff 421b55b1
+41171c4a ffffffff 41171c48
+420cb98f ffffffff 420cb98f
+40b957a0 ffffffff 40b957a0
+42ab46c0 ffffffff 42ab46d0
+4076d080 ffffffff 4076d0c8
+41cbf2f2 ffffffff 41cbf2f2
 00000001 00ffffff 00000000
-00340086 ffffffff 00000000
+00340085 ffffffff 00000000
 ffffffff 00000000 00000000
diff -ruN a/tests/cases/blanking/expected.hex b/tests/cases/blanking/expected.hex
--- a/tests/cases/blanking/expected.hex
+++ b/tests/cases/blanking/expected.hex
@@ -14,28 +14,28 @@
 003c0093 ffffffff 00000000
 // packet 1, frame 1, fit
 00010000 ffffffbf 00000000
-40b5ea48 ffffffff 40b5ea48
-c085cb85 ffffffff c085cb84
-41f62947 ffffffff 41f62947
-41155f0c ffffffff 41155f0c
-41dc7b76 ffffffff 41dc7b76
-40b4a709 ffffffff 40b4a709
-429093f0 ffffffff 429093ed
-40563f80 ffffffff 40563f61
-41ce8a45 ffffffff 41ce8a45
+40b36588 ffffffff 40b36588
+c085c5e4 ffffffff c085c5e1
+41f6eb86 ffffffff 41f6eb85
+41154bea ffffffff 41154be8
+41dc780e ffffffff 41dc780e
+40b764a2 ffffffff 40b764a2
+428cda10 ffffffff 428cda0c
+405517c0 ffffffff 40551783
+41d23c2e ffffffff 41d23c2c
 00000001 ffffffff 00000000
-00340097 ffffffff 00000000
+00340093 ffffffff 00000000
 // packet 2, frame 2, fit
 00020040 ffffffff 00000000
 c03517c7 ffffffff c03517c2
 40cf43d0 ffffffff 40cf43cb
 42046d84 ffffffff 42046d84
 411ca105 ffffffff 411ca102
-41f2f6f7 ffffffff 41f2f6f7
-40ce4e4e ffffffff 40ce4e4e
-429a4138 ffffffff 429a4137
-40cb1340 ffffffff 40cb132b
-41d169b2 ffffffff 41d169b2
+41f29eb1 ffffffff 41f29eb1
+40cd1973 ffffffff 40cd1973
+4299fbf8 ffffffff 4299fbfe
+40d2ba40 ffffffff 40d2ba49
+41d21f16 ffffffff 41d21f14
 00000001 ffffffff 00000000
 0030007d ffffffff 00000000
 // packet 3, frame 3, fit
@@ -83,11 +83,11 @@
 c0a32351 00000000 c0a32354
 42012a36 00000000 42012a36
 4182a505 00000000 4182a506
-41fab326 00000000 41fab326
-418314ac 00000000 418314ac
-4286a660 00000000 4286a66b
-41580600 00000000 41580630
-42ad6274 00000000 42ad6273
+41fa8fde 00000000 41fa8fde
+41834196 00000000 41834196
+4286a8a0 00000000 4286a895
+4154a880 00000000 4154a881
+42ad7db0 00000000 42ad7db1
 00000001 ff000000 00000000
 003c00aa 00000000 00000000
 // packet 7, frame 7, fit
@@ -96,11 +96,11 @@
 c0a0fc00 ffffffff c0a0fc06
 41fd6281 ffffffff 41fd6281
 418246b1 ffffffff 418246b2
-41f572a6 ffffffff 41f572a6
-418455db ffffffff 418455db
-4287f3b8 ffffffff 4287f3ae
-41283b20 ffffffff 41283af8
-42af1908 ffffffff 42af1904
+41f541d4 ffffffff 41f541d4
+41843656 ffffffff 41843656
+42883af0 ffffffff 42883aef
+412ac1e0 ffffffff 412ac1fe
+42aef8d8 ffffffff 42aef8d9
 00000001 ffffffff 00000000
 003c00b1 ffffffff 00000000
 // packet 8, frame 8, fit
@@ -131,17 +131,17 @@
 00000000 ffffffff 00000000
 // packet 10, frame 10, fit
 000a0020 ffffffff 00000000
-bfc69e6a ffffffff bfc69f02
-be74d002 ffffffff be74d053
-43717e25 ffffffff 43717e25
-4109314e ffffffff 4109314f
-436ec8b0 ffffffff 436ec8b0
-40e18aa7 ffffffff 40e18aa7
-442b1bc0 ffffffff 442b1ba8
-416abf00 ffffffff 416abf60
-41c60aee ffffffff 41c60af1
+bfb402b3 ffffffff bfb402f6
+be5790ac ffffffff be5790a4
+43714f7e ffffffff 43714f7e
+4108cec4 ffffffff 4108cec4
+436ed88f ffffffff 436ed88f
+40e1d05f ffffffff 40e1d05f
+442a94c0 ffffffff 442a94ce
+416ba700 ffffffff 416ba6c0
+41c555b2 ffffffff 41c555b3
 00000002 ffffffff 00000000
-003400dd ffffffff 00000000
+003400da ffffffff 00000000
 // packet 11, frame 11, fit
 000b0020 ffffffff 00000000
 4066ffa4 ffffffff 4066ffa4
@@ -187,26 +187,26 @@
 3f4132dc ffffffff 3f4132d1
 439b4e34 ffffffff 439b4e34
 40f1c3f8 ffffffff 40f1c3f8
-439a2e94 ffffffff 439a2e94
-40e6539f ffffffff 40e6539f
-448203c0 ffffffff 448203a6
-41a7e800 ffffffff 41a7e7e3
-41cb89ce ffffffff 41cb89ce
+439a2934 ffffffff 439a2934
+40e60afd ffffffff 40e60afd
+4481fb80 ffffffff 4481fb73
+41a9be80 ffffffff 41a9bed7
+41cbafa2 ffffffff 41cbafa4
 00000002 ffffffff 00000000
 003000d8 ffffffff 00000000
 // packet 15, frame 15, fit
 000f0020 ffffffff 00000000
-402fa168 ffffffff 402fa16b
-c0d0e5f5 ffffffff c0d0e5f5
-40f52d30 ffffffff 40f52d2f
-41036688 ffffffff 41036688
-40d4aed4 ffffffff 40d4aed4
-4108f9c2 ffffffff 4108f9c2
-41d84486 ffffffff 41d84488
-40aa7230 ffffffff 40aa7238
-41adad70 ffffffff 41adad75
+403093d0 ffffffff 403093d2
+c0ce4846 ffffffff c0ce4845
+40f4bc9f ffffffff 40f4bc9f
+4101fc8c ffffffff 4101fc8b
+40d523af ffffffff 40d523af
+410967f4 ffffffff 410967f4
+41d73958 ffffffff 41d73955
+40ab6d58 ffffffff 40ab6d59
+41ad9314 ffffffff 41ad9318
 00000001 ffffffff 00000000
-00280039 ffffffff 00000000
+00280038 ffffffff 00000000
 // packet 16, frame 16, fit
 00100020 ffffffff 00000000
 4051fc44 ffffffff 4051fc43
@@ -265,65 +265,65 @@
 bea94fc0 ffffffff bea94fc9
 43201a75 ffffffff 43201a75
 410ce92c ffffffff 410ce92c
-431e42c0 ffffffff 431e42c0
-40dce1ed ffffffff 40dce1ed
-44101e00 ffffffff 44101df1
-416e0600 ffffffff 416e05c1
-41c33f72 ffffffff 41c33f73
+431e1594 ffffffff 431e1594
+40dc6379 ffffffff 40dc6379
+4418aaa0 ffffffff 4418aa9c
+41817b80 ffffffff 41817b58
+41c3681e ffffffff 41c3681c
 00000002 ffffffff 00000000
 003400e1 ffffffff 00000000
 // packet 21, frame 21, fit
 00150020 fffffbff 00000000
-bfa08e19 ffffffff bfa08e06
-be51e74e ffffffff be51e742
-43878e84 ffffffff 43878e84
-4109ae76 ffffffff 4109ae76
-4385f2b2 ffffffff 4385f2b2
-40dc5875 ffffffff 40dc5875
-4477a780 ffffffff 4477a782
-41aa8140 ffffffff 41aa815d
-41c4faa8 ffffffff 41c4faa8
+bf9887db ffffffff bf988815
+be554f7c ffffffff be554f5e
+43878453 ffffffff 43878453
+4109cbdd ffffffff 4109cbdc
+4385ef95 ffffffff 4385ef95
+40dc14e6 ffffffff 40dc14e6
+4476ed80 ffffffff 4476edc8
+41ac7500 ffffffff 41ac751a
+41c51ac2 ffffffff 41c51ac3
 00000002 ffffffff 00000000
-003800e3 ffffffff 00000000
+003400e1 ffffffff 00000000
 // packet 22, frame 22, fit
 00160020 fffff1f8 00000400
 bfa4a49b 00000000 bfa4a4bc
 c0356439 00000000 c0356435
 431ecdbc 00000000 431ecdbc
 4137990d 00000000 4137990c
-431df2eb 00000000 431df2eb
-4137ba39 00000000 4137ba39
-43db7f40 00000000 43db7f73
-415d8f00 00000000 415d8f68
-425e6550 00000000 425e6551
+431dec9c 00000000 431dec9c
+4137aa98 00000000 4137aa98
+43dbaac0 00000000 43dbaad7
+415f2300 00000000 415f2325
+425e465c 00000000 425e465d
 00000002 ff000000 00000000
 002c00be 00000000 00000000
 // packet 23, frame 23, fit
 00170020 ffffffff 00000000
-bfdeec31 ffffffff bfdeebca
-c07a72d1 ffffffff c07a72d7
-432252a6 ffffffff 432252a6
-41499145 ffffffff 41499147
-43210d31 ffffffff 43210d31
-4135b71d ffffffff 4135b71d
-43dcbe40 ffffffff 43dcbe43
-416bd200 ffffffff 416bd21f
-425cb824 ffffffff 425cb825
+bfda8df2 ffffffff bfda8d6c
+c079ccbe ffffffff c079ccb1
+432247cf ffffffff 432247cf
+4149691e ffffffff 4149691c
+43210fdc ffffffff 43210fdc
+4135c422 ffffffff 4135c422
+43dc9d00 ffffffff 43dc9ce2
+416c3900 ffffffff 416c38e0
+425c92b0 ffffffff 425c92af
 00000002 ffffffff 00000000
-003000cd ffffffff 00000000
+003000cc ffffffff 00000000
 // packet 24, frame 24, fit
 00180020 ffffffff 00000000
-bf9de5a0 ffffffff bf9de5c9
-be3c7e10 ffffffff be3c7ec5
-43828bfb ffffffff 43828bfb
-41087c5a ffffffff 41087c5d
-43811871 ffffffff 43811871
-40dfa077 ffffffff 40dfa077
-446afc80 ffffffff 446afbe5
-419914c0 ffffffff 4199143c
-41c5e060 ffffffff 41c5e060
+bf9985e0 ffffffff bf9985fa
+be450e0b ffffffff be450e62
+4382865d ffffffff 4382865d
+4108aa6e ffffffff 4108aa6f
+43811a45 ffffffff 43811a45
+40df88c2 ffffffff 40df88c2
+446aad80 ffffffff 446aad48
+4198a140 ffffffff 4198a122
+41c5a266 ffffffff 41c5a268
 00000002 ffffffff 00000000
-003800e1 ffffffff 00000000
+003800e0 ffffffff 00000000
 // packet 25, frame 25, fit
 00190020 ffffffff 00000000
 40b86a9c ffffffff 40b86a9e
@@ -430,15 +430,15 @@
 003800e8 ffffffff 00000000
 // packet 33, frame 33, fit
 00210020 ffffffff 00000000
-40919d04 ffffffff 40919d06
-c043b536 ffffffff c043b535
-40f11e56 ffffffff 40f11e55
-4091bbd4 ffffffff 4091bbd3
-40bf1c72 ffffffff 40bf1c72
-4061c71c ffffffff 4061c71c
-41c47032 ffffffff 41c47033
-40356200 ffffffff 403561fa
-40c63294 ffffffff 40c63291
+409063c5 ffffffff 409063c6
+c0436dd9 ffffffff c0436dd7
+40f29ce6 ffffffff 40f29ce6
+40918480 ffffffff 4091847f
+40be3f20 ffffffff 40be3f20
+40631189 ffffffff 40631189
+41c22af2 ffffffff 41c22af2
+40306328 ffffffff 40306327
+40c46b68 ffffffff 40c46b6a
 00000001 ffffffff 00000000
-00180024 ffffffff 00000000
+00180023 ffffffff 00000000
 ffffffff 00000000 00000000
diff -ruN a/tests/cases/blink/expected.hex b/tests/cases/blink/expected.hex
--- a/tests/cases/blink/expected.hex
+++ b/tests/cases/blink/expected.hex
@@ -18,11 +18,11 @@
 00000000 ffffffff 00000000
 00000000 ffffffff 00000000
 00000000 ffffffff 00000000
-41ea6709 ffffffff 41ea6709
-41606573 ffffffff 41606573
-424f8710 ffffffff 424f871e
-41520f80 ffffffff 41520f81
-41b571b0 ffffffff 41b571ab
+41ea0ae5 ffffffff 41ea0ae5
+41618e65 ffffffff 41618e65
+4256dd20 ffffffff 4256dd26
+41677b20 ffffffff 41677b28
+41be8398 ffffffff 41be8394
 00000001 ffffffff 00000000
 00040001 ffffffff 00000000
 // packet 2, frame 2, points
@@ -31,24 +31,24 @@
 00000000 ffffffff 00000000
 00000000 ffffffff 00000000
 00000000 ffffffff 00000000
-41e9852f ffffffff 41e9852f
-4162a449 ffffffff 4162a449
-424ffe20 ffffffff 424ffe1d
-41630980 ffffffff 41630974
-41baec18 ffffffff 41baec0f
+41e94abc ffffffff 41e94abc
+4162c859 ffffffff 4162c859
+42506470 ffffffff 42506480
+41610aa0 ffffffff 41610a94
+41ba8a68 ffffffff 41ba8a68
 00000001 ffffffff 00000000
 00040007 ffffffff 00000000
 // packet 3, frame 3, fit
 00030004 ffffffff 00000000
 00000000 ffffffff 00000000
 00000000 ffffffff 00000000
-41fd04d2 ffffffff 41fd04d3
-4181a162 ffffffff 4181a162
-41fec37e ffffffff 41fec37e
-417e8430 ffffffff 417e8430
-429278e8 ffffffff 429278e4
-40526600 ffffffff 40526632
-42a5372c ffffffff 42a5372d
+41fd6281 ffffffff 41fd6281
+418246b1 ffffffff 418246b2
+41feb533 ffffffff 41feb533
+417e4969 ffffffff 417e4969
+42924288 ffffffff 4292428e
+40558a80 ffffffff 40558af5
+42a52466 ffffffff 42a52469
 00000000 ffffffff 00000000
-004000b2 ffffffff 00000000
+003c00b1 ffffffff 00000000
 ffffffff 00000000 00000000
diff -ruN a/tests/cases/config/expected.hex b/tests/cases/config/expected.hex
--- a/tests/cases/config/expected.hex
+++ b/tests/cases/config/expected.hex
@@ -5,11 +5,11 @@
 c0543e08 ffffffff c0543e0a
 41fa677c ffffffff 41fa677c
 410718a2 ffffffff 410718a2
-41f9c71c ffffffff 41f9c71c
-40dfcd6f ffffffff 40dfcd6f
-42b0f688 ffffffff 42b0f685
-40fab5e0 ffffffff 40fab5e7
-41f47e58 ffffffff 41f47e57
+41fa4e87 ffffffff 41fa4e87
+40dfcdbe ffffffff 40dfcdbe
+42b14b40 ffffffff 42b14b39
+40f92f80 ffffffff 40f92f79
+41f2fe5c ffffffff 41f2fe5a
 00000001 ffffffff 00000000
 003c0091 ffffffff 00000000
 // packet 1, frame 1, fit
@@ -27,15 +27,15 @@
 00300087 ffffffff 00000000
 // packet 2, frame 2, fit
 000200a0 ffffffff 00000000
-40b0b43d ffffffff 40b0b43d
-c074ae92 ffffffff c074ae8d
+40b40315 ffffffff 40b40319
+c0747d1e ffffffff c0747d1b
 41fba2a7 ffffffff 41fba2a7
 410fbe1b ffffffff 410fbe1a
-41f6228d ffffffff 41f6228d
-40d9857f ffffffff 40d9857f
-42ad7c80 ffffffff 42ad7c84
-4136cda0 ffffffff 4136cd99
-41f17cf2 ffffffff 41f17cf1
+41f6bb51 ffffffff 41f6bb51
+40da2577 ffffffff 40da2577
+42ae3e08 ffffffff 42ae3e0f
+41397cb0 ffffffff 41397cba
+41f08344 ffffffff 41f08346
 00000001 ffffffff 00000000
 00340089 ffffffff 00000000
 // packet 3, frame 0, fit
diff -ruN a/tests/cases/glints/expected.hex b/tests/cases/glints/expected.hex
--- a/tests/cases/glints/expected.hex
+++ b/tests/cases/glints/expected.hex
@@ -1,15 +1,15 @@
 // generated by model/generate.py; do not edit
 // packet 0, frame 0, fit
 00000200 ffffffff 00000000
-c099b826 ffffffff c099b824
-c101112f ffffffff c101112f
+c099e56b ffffffff c099e567
+c100d4d4 ffffffff c100d4d3
 423ffa77 ffffffff 423ffa77
 41a387f8 ffffffff 41a387f7
-42410f84 ffffffff 42410f84
-419feb50 ffffffff 419feb50
-42b58fc0 ffffffff 42b58fb9
-416fcd00 ffffffff 416fcce9
-427076e0 ffffffff 427076d8
+4240efe1 ffffffff 4240efe1
+419fd192 ffffffff 419fd192
+42b5dc40 ffffffff 42b5dc2a
+4171a840 ffffffff 4171a821
+42701be0 ffffffff 42701bd9
 003c0008 ffffffff 00000000
 0030009d ffffffff 00000000
 // packet 1, frame 1, fit
diff -ruN a/tests/cases/labels/expected.hex b/tests/cases/labels/expected.hex
--- a/tests/cases/labels/expected.hex
+++ b/tests/cases/labels/expected.hex
@@ -1,30 +1,30 @@
 // generated by model/generate.py; do not edit
 // packet 0, frame 0, fit
 00000000 ffffffff 00000000
-410d4c6e ffffffff 410d4c6c
-c09e84bb ffffffff c09e84bc
-41fd04d2 ffffffff 41fd04d3
-4181a162 ffffffff 4181a162
-41f523f8 ffffffff 41f523f8
-4185fbc5 ffffffff 4185fbc5
-42898ef0 ffffffff 42898efc
-412cf880 ffffffff 412cf8be
-42ab2980 ffffffff 42ab2985
+410c6916 ffffffff 410c6915
+c0a27a50 ffffffff c0a27a56
+41fd8031 ffffffff 41fd8031
+4182abf6 ffffffff 4182abf8
+41f4e965 ffffffff 41f4e965
+41859a05 ffffffff 41859a05
+42894ba8 ffffffff 42894b9e
+412f8760 ffffffff 412f8736
+42aad9e0 ffffffff 42aad9de
 00000001 ffffffff 00000000
-004000b2 ffffffff 00000000
+003c00b0 ffffffff 00000000
 // packet 1, frame 1, fit
 00010000 ffffffff 00000000
-c0a6c175 ffffffff c0a6c177
-403c2cfe ffffffff 403c2d04
-42001002 ffffffff 42001002
-418272a8 ffffffff 418272a7
+c051144a ffffffff c051144a
+40469575 ffffffff 40469580
+41fe6991 ffffffff 41fe6990
+4183c536 ffffffff 4183c535
 41f2919d ffffffff 41f2919d
 4185d3d9 ffffffff 4185d3d9
 429748a0 ffffffff 429748a0
 4115d400 ffffffff 4115d405
 429593c4 ffffffff 429593c9
-00000001 ffffffff 00000000
-002c0077 ffffffff 00000000
+00000002 ffffffff 00000000
+002c007d ffffffff 00000000
 // packet 2, frame 2, blink
 00020027 ffffffff 00000000
 00000000 ffffffff 00000000
diff -ruN a/tests/cases/reset_core/expected.hex b/tests/cases/reset_core/expected.hex
--- a/tests/cases/reset_core/expected.hex
+++ b/tests/cases/reset_core/expected.hex
@@ -1,28 +1,28 @@
 // generated by model/generate.py; do not edit
 // packet 0, frame 0, fit
 00000000 ffffffff 00000000
-40ac051e ffffffff 40ac051d
-c07f2475 ffffffff c07f246d
-41fb1709 ffffffff 41fb1709
-41128a9a ffffffff 41128a98
-41fb3ad5 ffffffff 41fb3ad5
-40d1e361 ffffffff 40d1e361
-42a38fe8 ffffffff 42a38fed
-4100a990 ffffffff 4100a98e
-41edcc58 ffffffff 41edcc59
+40ab1513 ffffffff 40ab150f
+c078eacd ffffffff c078ead0
+41fb69c7 ffffffff 41fb69c8
+4110d32a ffffffff 4110d32a
+41fb178f ffffffff 41fb178f
+40d50192 ffffffff 40d50192
+42a19a58 ffffffff 42a19a63
+40f9d820 ffffffff 40f9d821
+41f104da ffffffff 41f104d9
 00000001 ffffffff 00000000
-0034008e ffffffff 00000000
+0034008c ffffffff 00000000
 // packet 2, frame 0, fit
 00000000 ffffffff 00000000
-40a5f331 ffffffff 40a5f32f
-c0a006b7 ffffffff c0a006b8
-41faa420 ffffffff 41faa421
-4123397d ffffffff 4123397d
-41f2c97f ffffffff 41f2c97f
-40c9e8e1 ffffffff 40c9e8e1
-42978d00 ffffffff 42978d01
-412e9550 ffffffff 412e955f
-41c9f7e2 ffffffff 41c9f7e1
+40a76fab ffffffff 40a76fa4
+c09f7fc8 ffffffff c09f7fcd
+41fa331a ffffffff 41fa331c
+4122f936 ffffffff 4122f938
+41f33b14 ffffffff 41f33b14
+40cb13b1 ffffffff 40cb13b1
+42978860 ffffffff 42978865
+41327b40 ffffffff 41327b34
+41ca52d0 ffffffff 41ca52cf
 00000001 ffffffff 00000000
-0030007e ffffffff 00000000
+0030007d ffffffff 00000000
 ffffffff 00000000 00000000
diff -ruN a/tests/cases/reset_pixel/expected.hex b/tests/cases/reset_pixel/expected.hex
--- a/tests/cases/reset_pixel/expected.hex
+++ b/tests/cases/reset_pixel/expected.hex
@@ -5,11 +5,11 @@
 c0a88a45 ffffffff c0a88a42
 41ef2849 ffffffff 41ef2847
 4181fa65 ffffffff 4181fa64
-41e197fc ffffffff 41e197fc
-4181bc57 ffffffff 4181bc57
-4280bec0 ffffffff 4280bebe
-4121dd40 ffffffff 4121dd5b
-42aa51f0 ffffffff 42aa51ef
+41e176ee ffffffff 41e176ee
+4181e7d0 ffffffff 4181e7d0
+4280c178 ffffffff 4280c17c
+411ec440 ffffffff 411ec452
+42aa710c ffffffff 42aa7110
 00000001 ffffffff 00000000
 004000ae ffffffff 00000000
 // packet 1, frame 1, cut
diff -ruN a/tests/cases/truncate/expected.hex b/tests/cases/truncate/expected.hex
--- a/tests/cases/truncate/expected.hex
+++ b/tests/cases/truncate/expected.hex
@@ -40,17 +40,17 @@
 00000000 ffffffff 00000000
 // packet 3, frame 3, fit
 00030000 ffffffff 00000000
-40d04dc5 ffffffff 40d04dc1
-c0b5ed6c ffffffff c0b5ed6d
-420b140d ffffffff 420b140d
-41849a94 ffffffff 41849a94
-4203e261 ffffffff 4203e261
-4187f34e ffffffff 4187f34e
-42871d40 ffffffff 42871d31
-41620c40 ffffffff 41620bf6
-42a8d8d8 ffffffff 42a8d8d7
+40cf0deb ffffffff 40cf0deb
+c0b58c7c ffffffff c0b58c7f
+420b446b ffffffff 420b446b
+41847cb6 ffffffff 41847cb7
+4203dc1b ffffffff 4203dc1b
+4187fbc7 ffffffff 4187fbc7
+4286df30 ffffffff 4286df2c
+41616280 ffffffff 41616269
+42a883f4 ffffffff 42a883f5
 00000001 ffffffff 00000000
-003c009c ffffffff 00000000
+003c009b ffffffff 00000000
 // packet 4, frame 4, cut
 0004000a ffffffff 00000000
 00000000 ffffffff 00000000
@@ -79,17 +79,17 @@
 00480117 ffffffff 00000000
 // packet 6, frame 6, fit
 00060000 ffffffff 00000000
-40da9083 ffffffff 40da9082
-c016a5c0 ffffffff c016a5c0
-41751db0 ffffffff 41751db0
-40ed215f ffffffff 40ed215f
-416722db ffffffff 416722db
-40f16d5f ffffffff 40f16d5f
-41ff0c08 ffffffff 41ff0c0f
-40a74030 ffffffff 40a74032
-41d101f0 ffffffff 41d101ef
+40d8213c ffffffff 40d8213d
+c01e1ef2 ffffffff c01e1ef1
+41767b2d ffffffff 41767b2d
+40f10f00 ffffffff 40f10f00
+4166fecf ffffffff 4166fecf
+40f0855c ffffffff 40f0855c
+41fce870 ffffffff 41fce872
+40a65230 ffffffff 40a65232
+41cfc3ec ffffffff 41cfc3ec
 00000001 ffffffff 00000000
-001c002d ffffffff 00000000
+001c002b ffffffff 00000000
 // packet 7, frame 7, cut
 0007000a ffffffff 00000000
 00000000 ffffffff 00000000
@@ -109,26 +109,26 @@
 c02aa1a6 ffffffff c02aa1a7
 41936647 ffffffff 41936647
 40dfad34 ffffffff 40dfad34
-418745d1 ffffffff 418745d1
-40ec187f ffffffff 40ec187f
-4216ea18 ffffffff 4216ea10
-40fe5810 ffffffff 40fe57f8
-41d8635a ffffffff 41d8635a
+41875aff ffffffff 41875aff
+40ebd453 ffffffff 40ebd453
+42189978 ffffffff 42189981
+41055458 ffffffff 41055462
+41d8b050 ffffffff 41d8b052
 00000001 ffffffff 00000000
 001c0031 ffffffff 00000000
 // packet 9, frame 9, fit
 00090000 ffffffff 00000000
-40d5ae81 ffffffff 40d5ae81
-c02c59e0 ffffffff c02c59df
-4177c4b9 ffffffff 4177c4b9
-40f8a93d ffffffff 40f8a93d
-41666a44 ffffffff 41666a44
-40eef182 ffffffff 40eef182
-41ffa848 ffffffff 41ffa848
-40a49320 ffffffff 40a49318
-41d14fe4 ffffffff 41d14fe1
+40d53bfc ffffffff 40d53bfc
+c026ba26 ffffffff c026ba24
+41781be3 ffffffff 41781be3
+40f593f6 ffffffff 40f593f4
+41669f8e ffffffff 41669f8e
+40efa0bf ffffffff 40efa0bf
+41fc8210 ffffffff 41fc821a
+40a4fdc0 ffffffff 40a4fdc2
+41cf8b08 ffffffff 41cf8b09
 00000001 ffffffff 00000000
-0020002e ffffffff 00000000
+0020002b ffffffff 00000000
 // packet 10, frame 10, cut
 000a000a ffffffff 00000000
 00000000 ffffffff 00000000
@@ -148,11 +148,11 @@
 c02aa1a6 ffffffff c02aa1a7
 41936647 ffffffff 41936647
 40dfad34 ffffffff 40dfad34
-4186f8b0 ffffffff 4186f8b0
-40eb1fb2 ffffffff 40eb1fb2
-421761a0 ffffffff 421761aa
-41026428 ffffffff 4102642c
-41d8e662 ffffffff 41d8e663
+4186ac49 ffffffff 4186ac49
+40eac48d ffffffff 40eac48d
+4217d540 ffffffff 4217d544
+41032af0 ffffffff 41032afe
+41d81476 ffffffff 41d81478
 00000001 ffffffff 00000000
 001c0031 ffffffff 00000000
 // packet 12, frame 12, fit
@@ -187,11 +187,11 @@
 c02aa1a6 ffffffff c02aa1a7
 41936647 ffffffff 41936647
 40dfad34 ffffffff 40dfad34
-4187cec5 ffffffff 4187cec5
-40ed3b14 ffffffff 40ed3b14
-4213e6c8 ffffffff 4213e6cb
-40efb3d0 ffffffff 40efb3e2
-41d7531e ffffffff 41d75320
+4187809d ffffffff 4187809d
+40ec3fb2 ffffffff 40ec3fb2
+421467d0 ffffffff 421467d4
+40f659b0 ffffffff 40f659b4
+41d7dc80 ffffffff 41d7dc82
 00000001 ffffffff 00000000
 001c0031 ffffffff 00000000
 // packet 15, frame 15, fit
@@ -200,11 +200,11 @@
 c01cf296 ffffffff c01cf29a
 41bcfaff ffffffff 41bcfaff
 40f018dc ffffffff 40f018de
-41b178c1 ffffffff 41b178c1
-40ee304d ffffffff 40ee304d
-4214fa50 ffffffff 4214fa54
-40d6bfa0 ffffffff 40d6bf91
-41ccd7a4 ffffffff 41ccd7a0
+41b0c04d ffffffff 41b0c04d
+40ed1207 ffffffff 40ed1207
+421b2838 ffffffff 421b2840
+40eb1780 ffffffff 40eb178c
+41cdf3a4 ffffffff 41cdf3a5
 00000001 ffffffff 00000000
 001c0027 ffffffff 00000000
 // packet 16, frame 16, cut
@@ -261,30 +261,30 @@
 00000000 ffffffff 00000000
 // packet 20, frame 20, fit
 00140000 ffffffff 00000000
-40aa5d21 ffffffff 40aa5d24
-c02aa1a6 ffffffff c02aa1a7
-41d36647 ffffffff 41d36647
-40dfad34 ffffffff 40dfad34
-41c5c952 ffffffff 41c5c952
-40ef88b3 ffffffff 40ef88b3
-42353050 ffffffff 4235305c
-4114ca30 ffffffff 4114ca37
-41d51aea ffffffff 41d51ae8
+40a90721 ffffffff 40a90726
+c02ae067 ffffffff c02ae068
+41d3cd55 ffffffff 41d3cd54
+40dfbcf6 ffffffff 40dfbcf7
+41c4e276 ffffffff 41c4e276
+40ee4ec5 ffffffff 40ee4ec5
+423c8730 ffffffff 423c872c
+411fdce0 ffffffff 411fdce0
+41d5355a ffffffff 41d53559
 00000001 ffffffff 00000000
-001c0031 ffffffff 00000000
+001c0030 ffffffff 00000000
 // packet 21, frame 21, fit
 00150000 ffffffff 00000000
-bfafef59 ffffffff bfafef6e
-be116e55 ffffffff be116e5b
-43674533 ffffffff 43674533
-4108726a ffffffff 4108726a
-4364b41f ffffffff 4364b41f
-40dded95 ffffffff 40dded95
-444b74c0 ffffffff 444b74da
-419807c0 ffffffff 419807d8
-41c4ff28 ffffffff 41c4ff26
+bfb65d0f ffffffff bfb65d4f
+be3d9899 ffffffff be3d98b4
+436754ad ffffffff 436754ad
+41092d16 ffffffff 41092d16
+4364b8bf ffffffff 4364b8bf
+40dde35a ffffffff 40dde35a
+444aef80 ffffffff 444aefa8
+41984140 ffffffff 41984138
+41c4e68e ffffffff 41c4e68d
 00000002 ffffffff 00000000
-003800de ffffffff 00000000
+003400dc ffffffff 00000000
 // packet 22, frame 22, cut
 0016000a ffffffff 00000000
 00000000 ffffffff 00000000
@@ -369,11 +369,11 @@
 c0c2eaa1 ffffffff c0c2eaa3
 40e1d8a2 ffffffff 40e1d8a3
 41336b06 ffffffff 41336b08
-40d65359 ffffffff 40d65359
-41469aca ffffffff 41469aca
-41cefd60 ffffffff 41cefd5f
-406c73e0 ffffffff 406c73bf
-41cb6d78 ffffffff 41cb6d73
+40d602f6 ffffffff 40d602f6
+4145bbee ffffffff 4145bbee
+41cdecfe ffffffff 41cdecfe
+4070f680 ffffffff 4070f67b
+41ce5340 ffffffff 41ce533a
 00000001 ffffffff 00000000
 00200034 ffffffff 00000000
 // packet 29, frame 29, fit
@@ -382,26 +382,26 @@
 c0e90386 ffffffff c0e90381
 410526fb ffffffff 410526fa
 415b42b6 ffffffff 415b42b3
-40e48591 ffffffff 40e48591
-416390b2 ffffffff 416390b2
-41c10ec0 ffffffff 41c10ec3
-40681260 ffffffff 40681264
-41c46dd0 ffffffff 41c46dcb
+40e3ce2f ffffffff 40e3ce2f
+4162f0c7 ffffffff 4162f0c7
+41c0c072 ffffffff 41c0c071
+40711c00 ffffffff 40711bff
+41c59c68 ffffffff 41c59c62
 00000001 ffffffff 00000000
 0028002b ffffffff 00000000
 // packet 30, frame 30, fit
 001e0000 ffffffff 00000000
-4052bb8d ffffffff 4052bb8e
-c0ea4f72 ffffffff c0ea4f6f
-40f0bb7b ffffffff 40f0bb7a
-414a3a94 ffffffff 414a3a92
-40dd1bc2 ffffffff 40dd1bc2
-41543db0 ffffffff 41543db0
-41d8f25c ffffffff 41d8f25d
-4073a740 ffffffff 4073a743
-41bd82a0 ffffffff 41bd829f
+4055604a ffffffff 40556048
+c0e7b1bf ffffffff c0e7b1bd
+40ef4214 ffffffff 40ef4214
+4148d5f0 ffffffff 4148d5ef
+40ddb35a ffffffff 40ddb35a
+4154994b ffffffff 4154994b
+41d81a3a ffffffff 41d81a37
+40769760 ffffffff 4076975e
+41bd0a28 ffffffff 41bd0a29
 00000001 ffffffff 00000000
-00280034 ffffffff 00000000
+00280033 ffffffff 00000000
 // packet 31, frame 31, fit
 001f0000 fffff1f8 00000400
 4065f544 00000000 4065f545
@@ -443,17 +443,17 @@
 00000000 ffffffff 00000000
 // packet 34, frame 34, fit
 00220000 ffffffff 00000000
-410d4c6e ffffffff 410d4c6c
-c09e84bb ffffffff c09e84bc
-41fd04d2 ffffffff 41fd04d3
-4181a162 ffffffff 4181a162
-41f53be4 ffffffff 41f53be4
-4185e580 ffffffff 4185e580
-4289a528 ffffffff 4289a51c
-41314b80 ffffffff 41314b7d
-42aae160 ffffffff 42aae15f
+410d1800 ffffffff 410d17fd
+c09fff23 ffffffff c09fff25
+41fd1fb7 ffffffff 41fd1fb8
+418205ba ffffffff 418205bb
+41f4fcd7 ffffffff 41f4fcd7
+41856630 ffffffff 41856630
+42896860 ffffffff 42896865
+4134f4a0 ffffffff 4134f477
+42ab452c ffffffff 42ab4525
 00000001 ffffffff 00000000
-004000b2 ffffffff 00000000
+004000b1 ffffffff 00000000
 // packet 35, frame 35, fit
 00230000 ffffffff 00000000
 41224c39 ffffffff 41224c3d
diff -ruN a/tests/cases/workload/expected.hex b/tests/cases/workload/expected.hex
--- a/tests/cases/workload/expected.hex
+++ b/tests/cases/workload/expected.hex
@@ -1,41 +1,41 @@
 // generated by model/generate.py; do not edit
 // packet 0, frame 0, fit
 00000000 ffffffff 00000000
-3e89b315 ffffffff 3e89b2f6
-be88d0c5 ffffffff be88d0fd
-4348dff7 ffffffff 4348dff7
-41054712 ffffffff 41054714
-434781f5 ffffffff 434781f5
-40e1dbfd ffffffff 40e1dbfd
-4457b300 ffffffff 4457b2d6
-419235c0 ffffffff 419235e4
-41bfff58 ffffffff 41bfff59
+3ea83d05 ffffffff 3ea83d6f
+be84d7ac ffffffff be84d77c
+4348ccf6 ffffffff 4348ccf6
+41053173 ffffffff 41053172
+43479047 ffffffff 43479047
+40e1e35a ffffffff 40e1e35a
+4457be00 ffffffff 4457be3a
+4191ff40 ffffffff 4191ff17
+41bf9d34 ffffffff 41bf9d33
 00000002 ffffffff 00000000
-003400d9 ffffffff 00000000
+003400d8 ffffffff 00000000
 // packet 1, frame 1, fit
 00010000 ffffffff 00000000
-c0593ec2 ffffffff c0593ec4
-bf46d136 ffffffff bf46d13e
-436e1f2d ffffffff 436e1f2d
-410f3a9a ffffffff 410f3a9a
-436d0e9d ffffffff 436d0e9d
-40e10b39 ffffffff 40e10b39
-44751980 ffffffff 4475197f
-419bb640 ffffffff 419bb640
-41ba2b3a ffffffff 41ba2b3a
+c05aef07 ffffffff c05aeef2
+bf495dbb ffffffff bf495dc3
+436e27a4 ffffffff 436e27a4
+410f6308 ffffffff 410f6309
+436d0bfe ffffffff 436d0bfe
+40e0fa44 ffffffff 40e0fa44
+4474e000 ffffffff 4474e02f
+419bb840 ffffffff 419bb83f
+41ba034c ffffffff 41ba034d
 00000002 ffffffff 00000000
-003400e1 ffffffff 00000000
+003400e0 ffffffff 00000000
 // packet 2, frame 2, fit
 00020000 ffffffff 00000000
-c0e298c2 ffffffff c0e298da
-bfa4b374 ffffffff bfa4b37b
-438995e7 ffffffff 438995e7
-41132a94 ffffffff 41132a95
-4389782f ffffffff 4389782f
-40db5446 ffffffff 40db5446
-4489f280 ffffffff 4489f299
-41b2c900 ffffffff 41b2c92c
-41b562f0 ffffffff 41b562f1
+c0e3a1f6 ffffffff c0e3a20f
+bfa752d3 ffffffff bfa752d5
+43899b1e ffffffff 43899b1e
+41138419 ffffffff 41138419
+43897700 ffffffff 43897700
+40db33a0 ffffffff 40db33a0
+4489d080 ffffffff 4489d0b8
+41b2e280 ffffffff 41b2e2ba
+41b55258 ffffffff 41b55259
 00000002 ffffffff 00000000
-003400e0 ffffffff 00000000
+003400df ffffffff 00000000
 ffffffff 00000000 00000000
