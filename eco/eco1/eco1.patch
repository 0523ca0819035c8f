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
+      "+test=eco1_glints"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -453,11 +453,21 @@
 The last row is decided against a row of background below the window. The
 iris and glint accumulators are fed from the delayed row ``y`` as well.
 
+A boundary point ``(x, y)`` is dropped when a glint pixel (label 3) lies on
+row ``y`` at a distance ``|xg - x|`` of one or two pixels, that is, at ``x-2``,
+``x-1``, ``x+1`` or ``x+2``. Only row ``y`` is looked at, so a glint on the row
+above or below never drops a point, and positions outside the window are
+never glint. The point itself is pupil and never a glint. A dropped point
+counts in none of the boundary statistics below: the sums, the boundary
+point count (which equals ``S00``), the rows with a boundary point and the
+choice of the reference point. It still counts as a pupil pixel.
+
 The reference point ``(xr, yr)`` is the first boundary point of the frame in
-raster order. With ``u = x - xr`` and ``v = y - yr`` the unit keeps exact
-integer sums ``S_pq = sum of u^p v^q`` over all boundary points for
-``p + q <= 4`` (15 sums, 56-bit signed), the boundary point count, the number
-of rows with a boundary point, and the pupil pixel count.
+raster order that is not dropped. With ``u = x - xr`` and ``v = y - yr`` the
+unit keeps exact integer sums ``S_pq = sum of u^p v^q`` over all boundary
+points that are not dropped for ``p + q <= 4`` (15 sums, 56-bit signed), the
+count of those points, the number of rows with at least one of them, and the
+pupil pixel count.
 
 Iris
 ~~~~
diff -ruN a/model/stats.py b/model/stats.py
--- a/model/stats.py
+++ b/model/stats.py
@@ -12,7 +12,7 @@
 
 # boundary points with a glint at most this many pixels away on their own row
 # leave the pupil sums, 2 after the first ECO and 0 (none) before it
-GLINT_REACH = 0
+GLINT_REACH = 2
 
 
 @dataclass
diff -ruN a/rtl/boundary_unit.sv b/rtl/boundary_unit.sv
--- a/rtl/boundary_unit.sv
+++ b/rtl/boundary_unit.sv
@@ -11,10 +11,7 @@
   input  logic [9:0] frame_width,
   input  logic [1:0] row_center,
   input  logic [1:0] row_right,
-  // x+2 of the delayed row is held for the glint filter of the first ECO
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [1:0] row_right2,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic       above_pupil,
 
   output logic       point_valid,
@@ -67,6 +64,18 @@
   assign up_pupil = has_above && above_pupil;
   assign down_pupil = (label_class == CLASS_PUPIL);
 
+  // glint within two pixels on the delayed row, never outside the window
+  logic has_left2;
+  logic has_right2;
+  logic near_glint;
+
+  assign has_left2 = (label_x[8:1] != 8'd0);
+  assign has_right2 = has_right && ({1'b0, label_x} != frame_width - 10'd2);
+  assign near_glint = (has_left && left_class == CLASS_GLINT) ||
+                      (has_left2 && left2_class == CLASS_GLINT) ||
+                      (has_right && row_right == CLASS_GLINT) ||
+                      (has_right2 && row_right2 == CLASS_GLINT);
+
   // two extra shifts after the frame's last label bring its last pixel to the feed
   assign shift = label_valid || (drain != 2'd0);
 
@@ -101,7 +110,7 @@
       point_valid <= decide;
       feed_valid <= shift && left2_valid;
       if (shift) begin
-        boundary_point <= decide && center_pupil &&
+        boundary_point <= decide && center_pupil && !near_glint &&
                           !(left_pupil && right_pupil && up_pupil && down_pupil);
         point_row_end <= !has_right;
         point_x <= label_x;
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -229,6 +229,15 @@
      - as ``reset_pixel``, with the FIFO half full at the reset
    * - ``+test=reset_pixel +fill=16``
      - as ``reset_pixel``, with the FIFO full at the reset
+   * - ``+test=eco1_glints``
+     - three frames under the painting weight set: a pupil with glints 1 to 4
+       pixels left and right of boundary points on their rows and straight
+       above and below it, then pupils on the left and right window edges with
+       glints on the edge columns and in the rows next to them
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
+c0b31d5c ffffffff c0b31d5d
+c0b19c71 ffffffff c0b19c75
+41dfd234 ffffffff 41dfd235
+4124959c ffffffff 4124959f
 41d089d9 ffffffff 41d089d9
 40d36276 ffffffff 40d36276
 428b3da8 ffffffff 428b3dae
 4060c640 ffffffff 4060c670
 41c272f0 ffffffff 41c272ef
 00000001 00ffffff 00000000
-0034006c ffffffff 00000000
+0030006c ffffffff 00000000
 // packet 1, frame 1, fit
 00010000 fffffeff 00000000
 c04e58fa ffffffff c04e58fb
@@ -27,10 +27,10 @@
 0024005e ffffffff 00000000
 // packet 2, frame 2, fit
 00020000 fffffeff 00000000
-be28c7f8 ffffffff be28c7ff
-c0a31bee ffffffff c0a31bed
-42048072 ffffffff 42048072
-411fb372 ffffffff 411fb371
+bbcd7d42 ffffffff bbcd8c01
+c09c6956 ffffffff c09c695e
+4203c380 ffffffff 4203c380
+411c1de8 ffffffff 411c1dec
 41fc577a ffffffff 41fc577a
 40d134be ffffffff 40d134be
 4297d540 ffffffff 4297d542
@@ -40,10 +40,10 @@
 00300066 ffffffff 00000000
 // packet 3, frame 3, fit
 00030000 fffffeff 00000000
-4026a6a7 ffffffff 4026a6af
-c097ae6b ffffffff c097ae69
-420ec419 ffffffff 420ec418
-4118c7a5 ffffffff 4118c7a4
+40293e3e ffffffff 40293e35
+c0944655 ffffffff c0944651
+420e9768 ffffffff 420e9769
+4116f224 ffffffff 4116f222
 4207b991 ffffffff 4207b991
 40ccb2cb ffffffff 40ccb2cb
 42abdfc0 ffffffff 42abdfc7
@@ -53,10 +53,10 @@
 00340075 ffffffff 00000000
 // packet 4, frame 4, fit
 00040000 fffffeff 00000000
-40987f97 ffffffff 40987f9f
-c08b6deb ffffffff c08b6deb
-421b9e1d ffffffff 421b9e1c
-4116e93c ffffffff 4116e93b
+4098205e ffffffff 40982062
+c08b1c81 ffffffff c08b1c7d
+421bad0e ffffffff 421bad0d
+4116ba9e ffffffff 4116ba9c
 420c759f ffffffff 420c759f
 40b8dd68 ffffffff 40b8dd68
 42ab1f50 ffffffff 42ab1f4c
diff -ruN a/tests/cases/blanking/expected.hex b/tests/cases/blanking/expected.hex
--- a/tests/cases/blanking/expected.hex
+++ b/tests/cases/blanking/expected.hex
@@ -14,10 +14,10 @@
 003c0093 ffffffff 00000000
 // packet 1, frame 1, fit
 00010000 ffffffbf 00000000
-40b5ea48 ffffffff 40b5ea48
-c085cb85 ffffffff c085cb84
-41f62947 ffffffff 41f62947
-41155f0c ffffffff 41155f0c
+40b4eddd ffffffff 40b4edd8
+c084d9b2 ffffffff c084d9b5
+41f6785a ffffffff 41f6785b
+4114d568 ffffffff 4114d569
 41dc7b76 ffffffff 41dc7b76
 40b4a709 ffffffff 40b4a709
 429093f0 ffffffff 429093ed
@@ -27,10 +27,10 @@
 00340097 ffffffff 00000000
 // packet 2, frame 2, fit
 00020040 ffffffff 00000000
-c03517c7 ffffffff c03517c2
-40cf43d0 ffffffff 40cf43cb
-42046d84 ffffffff 42046d84
-411ca105 ffffffff 411ca102
+c034a57a ffffffff c034a578
+40cf4d26 ffffffff 40cf4d27
+42047a49 ffffffff 42047a49
+411cb6f1 ffffffff 411cb6f2
 41f2f6f7 ffffffff 41f2f6f7
 40ce4e4e ffffffff 40ce4e4e
 429a4138 ffffffff 429a4137
@@ -40,10 +40,10 @@
 0030007d ffffffff 00000000
 // packet 3, frame 3, fit
 00030060 ffffffff 00000000
-bfe82661 ffffffff bfe8264c
-40cb9279 ffffffff 40cb9277
-420be2b2 ffffffff 420be2b3
-4121aa32 ffffffff 4121aa32
+bfe81071 ffffffff bfe8104e
+40ca670f ffffffff 40ca6708
+420bda4c ffffffff 420bda4e
+4120cbfa ffffffff 4120cbf8
 420823ee ffffffff 420823ee
 40cbca1b ffffffff 40cbca1b
 42b21a50 ffffffff 42b21a51
@@ -53,10 +53,10 @@
 0030007b ffffffff 00000000
 // packet 4, frame 4, fit
 00040000 ffffffff 00000000
-bd635f08 ffffffff bd635fd5
-40c45a9c ffffffff 40c45a9c
-4217dfbe ffffffff 4217dfbd
-412a756d ffffffff 412a756c
+bd811125 ffffffff bd8111b1
+40c58e61 ffffffff 40c58e62
+4217dbf0 ffffffff 4217dbef
+412b4b25 ffffffff 412b4b25
 420cca31 ffffffff 420cca31
 40befb1c ffffffff 40befb1c
 42afb490 ffffffff 42afb499
@@ -66,10 +66,10 @@
 00300074 ffffffff 00000000
 // packet 5, frame 5, fit
 00050000 fffff1f8 00000000
-411a4993 00000000 411a4999
-c0a43a2f 00000000 c0a43a2a
-41f3dafc 00000000 41f3daf8
-4182a812 00000000 4182a811
+411b2711 00000000 411b270d
+c0a4a7fc 00000000 c0a4a800
+41f357b3 00000000 41f357b4
+4182cb24 00000000 4182cb25
 41ec5ee3 00000000 41ec5ee3
 4182fb0f 00000000 4182fb0f
 428c39b8 00000000 428c39b6
@@ -79,10 +79,10 @@
 003c00a9 00000000 00000000
 // packet 6, frame 6, fit
 00060000 fffff1f8 00000400
-41043c02 00000000 41043c02
-c0a32351 00000000 c0a32354
-42012a36 00000000 42012a36
-4182a505 00000000 4182a506
+41042d2c 00000000 41042d29
+c0a34de6 00000000 c0a34dec
+42012e5f 00000000 42012e60
+4182b01b 00000000 4182b01c
 41fab326 00000000 41fab326
 418314ac 00000000 418314ac
 4286a660 00000000 4286a66b
@@ -92,10 +92,10 @@
 003c00aa 00000000 00000000
 // packet 7, frame 7, fit
 00070000 ffffffff 00000000
-410ca24f ffffffff 410ca24d
-c0a0fc00 ffffffff c0a0fc06
-41fd6281 ffffffff 41fd6281
-418246b1 ffffffff 418246b2
+410d5609 ffffffff 410d5607
+c0a169de ffffffff c0a169e0
+41fcf72e ffffffff 41fcf72f
+418268be ffffffff 418268be
 41f572a6 ffffffff 41f572a6
 418455db ffffffff 418455db
 4287f3b8 ffffffff 4287f3ae
@@ -326,10 +326,10 @@
 003800e1 ffffffff 00000000
 // packet 25, frame 25, fit
 00190020 ffffffff 00000000
-40b86a9c ffffffff 40b86a9e
-bfa489fd ffffffff bfa489fb
-42cc4236 ffffffff 42cc4236
-4083b97a ffffffff 4083b97a
+40c1db66 ffffffff 40c1db5f
+bf987d8c ffffffff bf987d93
+42cb8e42 ffffffff 42cb8e42
+4080fc7f ffffffff 4080fc80
 42c18fb8 ffffffff 42c18fb8
 40379436 ffffffff 40379436
 44161990 ffffffff 4416198e
@@ -404,10 +404,10 @@
 003800e3 ffffffff 00000000
 // packet 31, frame 31, fit
 001f0020 ffffffff 00000000
-40a3ac86 ffffffff 40a3ac85
-c03417a2 ffffffff c03417a4
-40dba2ad ffffffff 40dba2ae
-408a2898 ffffffff 408a2899
+40a0b471 ffffffff 40a0b472
+c0309358 ffffffff c0309359
+40df541d ffffffff 40df541c
+4088145c ffffffff 4088145d
 40c5294a ffffffff 40c5294a
 40600000 ffffffff 40600000
 41e090ea ffffffff 41e090ea
@@ -430,10 +430,10 @@
 003800e8 ffffffff 00000000
 // packet 33, frame 33, fit
 00210020 ffffffff 00000000
-40919d04 ffffffff 40919d06
-c043b536 ffffffff c043b535
-40f11e56 ffffffff 40f11e55
-4091bbd4 ffffffff 4091bbd3
+4090fe0b ffffffff 4090fe0d
+c0421b84 ffffffff c0421b84
+40f1eac0 ffffffff 40f1eabe
+4090d3a7 ffffffff 4090d3a8
 40bf1c72 ffffffff 40bf1c72
 4061c71c ffffffff 4061c71c
 41c47032 ffffffff 41c47033
diff -ruN a/tests/cases/config/expected.hex b/tests/cases/config/expected.hex
--- a/tests/cases/config/expected.hex
+++ b/tests/cases/config/expected.hex
@@ -1,10 +1,10 @@
 // generated by model/generate.py; do not edit
 // packet 0, frame 0, fit
 00000000 ffffffff 00000000
-40b8c996 ffffffff 40b8c998
-c0543e08 ffffffff c0543e0a
-41fa677c ffffffff 41fa677c
-410718a2 ffffffff 410718a2
+40b7450f ffffffff 40b74514
+c053701a ffffffff c053701f
+41faddef ffffffff 41faddee
+4106d662 ffffffff 4106d663
 41f9c71c ffffffff 41f9c71c
 40dfcd6f ffffffff 40dfcd6f
 42b0f688 ffffffff 42b0f685
@@ -14,10 +14,10 @@
 003c0091 ffffffff 00000000
 // packet 1, frame 1, fit
 00010080 ffffffff 00000000
-40a96b88 ffffffff 40a96b8a
-c092a6d6 ffffffff c092a6d2
-41f9c377 ffffffff 41f9c376
-411c0bf2 ffffffff 411c0bf0
+40a8ff77 ffffffff 40a8ff73
+c0924e04 ffffffff c0924e06
+41f9e52f ffffffff 41f9e52f
+411bd918 ffffffff 411bd91a
 41f2740e ffffffff 41f2740e
 40c81b4f ffffffff 40c81b4f
 429bf8c8 ffffffff 429bf8cf
@@ -27,10 +27,10 @@
 00300087 ffffffff 00000000
 // packet 2, frame 2, fit
 000200a0 ffffffff 00000000
-40b0b43d ffffffff 40b0b43d
-c074ae92 ffffffff c074ae8d
-41fba2a7 ffffffff 41fba2a7
-410fbe1b ffffffff 410fbe1a
+40b04907 ffffffff 40b04905
+c0774aa1 ffffffff c0774aa4
+41fbbeae ffffffff 41fbbeae
+41107109 ffffffff 4110710a
 41f6228d ffffffff 41f6228d
 40d9857f ffffffff 40d9857f
 42ad7c80 ffffffff 42ad7c84
@@ -40,10 +40,10 @@
 00340089 ffffffff 00000000
 // packet 3, frame 0, fit
 00000020 ffffffff 00000000
-40a8a5e7 ffffffff 40a8a5e2
-c0848f70 ffffffff c0848f75
-41fb28b9 ffffffff 41fb28ba
-41153660 ffffffff 41153662
+40a7fd03 ffffffff 40a7fd01
+c084049b ffffffff c084049a
+41fb5d7f ffffffff 41fb5d7f
+4114e6b0 ffffffff 4114e6b0
 41f7a4b0 ffffffff 41f7a4b0
 40d77082 ffffffff 40d77082
 429bf530 ffffffff 429bf533
diff -ruN a/tests/cases/labels/expected.hex b/tests/cases/labels/expected.hex
--- a/tests/cases/labels/expected.hex
+++ b/tests/cases/labels/expected.hex
@@ -1,10 +1,10 @@
 // generated by model/generate.py; do not edit
 // packet 0, frame 0, fit
 00000000 ffffffff 00000000
-410d4c6e ffffffff 410d4c6c
-c09e84bb ffffffff c09e84bc
-41fd04d2 ffffffff 41fd04d3
-4181a162 ffffffff 4181a162
+410e1233 ffffffff 410e1232
+c09ef905 ffffffff c09ef907
+41fc8ec9 ffffffff 41fc8ec9
+4181c5a5 ffffffff 4181c5a5
 41f523f8 ffffffff 41f523f8
 4185fbc5 ffffffff 4185fbc5
 42898ef0 ffffffff 42898efc
@@ -14,10 +14,10 @@
 004000b2 ffffffff 00000000
 // packet 1, frame 1, fit
 00010000 ffffffff 00000000
-c0a6c175 ffffffff c0a6c177
-403c2cfe ffffffff 403c2d04
-42001002 ffffffff 42001002
-418272a8 ffffffff 418272a7
+c09af9c8 ffffffff c09af9d1
+402fcd55 ffffffff 402fcd68
+41fc226e ffffffff 41fc2271
+4184659f ffffffff 4184659c
 41f2919d ffffffff 41f2919d
 4185d3d9 ffffffff 4185d3d9
 429748a0 ffffffff 429748a0
diff -ruN a/tests/cases/reset_core/expected.hex b/tests/cases/reset_core/expected.hex
--- a/tests/cases/reset_core/expected.hex
+++ b/tests/cases/reset_core/expected.hex
@@ -1,10 +1,10 @@
 // generated by model/generate.py; do not edit
 // packet 0, frame 0, fit
 00000000 ffffffff 00000000
-40ac051e ffffffff 40ac051d
-c07f2475 ffffffff c07f246d
-41fb1709 ffffffff 41fb1709
-41128a9a ffffffff 41128a98
+40ab9299 ffffffff 40ab9293
+c0805647 ffffffff c0805649
+41fb3710 ffffffff 41fb3711
+4112f258 ffffffff 4112f259
 41fb3ad5 ffffffff 41fb3ad5
 40d1e361 ffffffff 40d1e361
 42a38fe8 ffffffff 42a38fed
diff -ruN a/tests/cases/reset_pixel/expected.hex b/tests/cases/reset_pixel/expected.hex
--- a/tests/cases/reset_pixel/expected.hex
+++ b/tests/cases/reset_pixel/expected.hex
@@ -27,10 +27,10 @@
 00000000 00000000 00000000
 // packet 2, frame 2, fit
 00020000 ffffffff 00000000
-40e3404f ffffffff 40e34052
-c0acba35 ffffffff c0acba34
-420790ec ffffffff 420790ec
-4184023e ffffffff 4184023e
+40e24757 ffffffff 40e2475f
+c0aceff2 ffffffff c0aceff0
+4207b5b7 ffffffff 4207b5b6
+41840dc3 ffffffff 41840dc3
 42008153 ffffffff 42008153
 41860ba9 ffffffff 41860ba9
 4287ca40 ffffffff 4287ca40
diff -ruN a/tests/cases/truncate/expected.hex b/tests/cases/truncate/expected.hex
--- a/tests/cases/truncate/expected.hex
+++ b/tests/cases/truncate/expected.hex
@@ -40,10 +40,10 @@
 00000000 ffffffff 00000000
 // packet 3, frame 3, fit
 00030000 ffffffff 00000000
-40d04dc5 ffffffff 40d04dc1
-c0b5ed6c ffffffff c0b5ed6d
-420b140d ffffffff 420b140d
-41849a94 ffffffff 41849a94
+40cc4977 ffffffff 40cc4974
+c0b2e8de ffffffff c0b2e8dd
+420bb24b ffffffff 420bb24b
+4183be1a ffffffff 4183be1a
 4203e261 ffffffff 4203e261
 4187f34e ffffffff 4187f34e
 42871d40 ffffffff 42871d31
@@ -66,10 +66,10 @@
 00000000 ffffffff 00000000
 // packet 5, frame 5, fit
 00050000 ffffffff 00000000
-40cd84d4 ffffffff 40cd84d4
-c0d82fcc ffffffff c0d82fcc
-41c49ecb ffffffff 41c49ecb
-414c17e6 ffffffff 414c17e6
+40cca1c8 ffffffff 40cca1c6
+c0d6bb88 ffffffff c0d6bb7e
+41c4d78e ffffffff 41c4d78f
+414b5dc4 ffffffff 414b5dbf
 41c54742 ffffffff 41c54742
 412e1a64 ffffffff 412e1a64
 42d00178 ffffffff 42d00171
@@ -79,10 +79,10 @@
 00480117 ffffffff 00000000
 // packet 6, frame 6, fit
 00060000 ffffffff 00000000
-40da9083 ffffffff 40da9082
-c016a5c0 ffffffff c016a5c0
-41751db0 ffffffff 41751db0
-40ed215f ffffffff 40ed215f
+40d9def9 ffffffff 40d9def9
+c015f32a ffffffff c015f32d
+41758a85 ffffffff 41758a85
+40ecb630 ffffffff 40ecb632
 416722db ffffffff 416722db
 40f16d5f ffffffff 40f16d5f
 41ff0c08 ffffffff 41ff0c0f
@@ -105,10 +105,10 @@
 00000000 ffffffff 00000000
 // packet 8, frame 8, fit
 00080000 ffffffff 00000000
-40aa5d25 ffffffff 40aa5d24
-c02aa1a6 ffffffff c02aa1a7
-41936647 ffffffff 41936647
-40dfad34 ffffffff 40dfad34
+40ab8a16 ffffffff 40ab8a14
+c02bb95c ffffffff c02bb95c
+4193095c ffffffff 4193095c
+40e05624 ffffffff 40e05624
 418745d1 ffffffff 418745d1
 40ec187f ffffffff 40ec187f
 4216ea18 ffffffff 4216ea10
@@ -118,10 +118,10 @@
 001c0031 ffffffff 00000000
 // packet 9, frame 9, fit
 00090000 ffffffff 00000000
-40d5ae81 ffffffff 40d5ae81
-c02c59e0 ffffffff c02c59df
-4177c4b9 ffffffff 4177c4b9
-40f8a93d ffffffff 40f8a93d
+40d5ab12 ffffffff 40d5ab12
+c02c56bd ffffffff c02c56b8
+4177c6d3 ffffffff 4177c6d3
+40f8a758 ffffffff 40f8a755
 41666a44 ffffffff 41666a44
 40eef182 ffffffff 40eef182
 41ffa848 ffffffff 41ffa848
@@ -144,10 +144,10 @@
 00000000 ffffffff 00000000
 // packet 11, frame 11, fit
 000b0000 ffffffff 00000000
-40aa5d25 ffffffff 40aa5d24
-c02aa1a6 ffffffff c02aa1a7
-41936647 ffffffff 41936647
-40dfad34 ffffffff 40dfad34
+40ab8a16 ffffffff 40ab8a14
+c02bb95c ffffffff c02bb95c
+4193095c ffffffff 4193095c
+40e05624 ffffffff 40e05624
 4186f8b0 ffffffff 4186f8b0
 40eb1fb2 ffffffff 40eb1fb2
 421761a0 ffffffff 421761aa
@@ -157,10 +157,10 @@
 001c0031 ffffffff 00000000
 // packet 12, frame 12, fit
 000c0000 ffffffff 00000000
-40d612b8 ffffffff 40d612b6
-c020e56b ffffffff c020e56b
-4177ae1e ffffffff 4177ae1f
-40f273fe ffffffff 40f273ff
+40d5053d ffffffff 40d5053d
+c01ffa54 ffffffff c01ffa54
+417852f1 ffffffff 417852f1
+40f1e50c ffffffff 40f1e50c
 4166e38e ffffffff 4166e38e
 40f025ed ffffffff 40f025ed
 41fbd038 ffffffff 41fbd033
@@ -183,10 +183,10 @@
 00000000 ffffffff 00000000
 // packet 14, frame 14, fit
 000e0000 ffffffff 00000000
-40aa5d25 ffffffff 40aa5d24
-c02aa1a6 ffffffff c02aa1a7
-41936647 ffffffff 41936647
-40dfad34 ffffffff 40dfad34
+40ab8a16 ffffffff 40ab8a14
+c02bb95c ffffffff c02bb95c
+4193095c ffffffff 4193095c
+40e05624 ffffffff 40e05624
 4187cec5 ffffffff 4187cec5
 40ed3b14 ffffffff 40ed3b14
 4213e6c8 ffffffff 4213e6cb
@@ -196,10 +196,10 @@
 001c0031 ffffffff 00000000
 // packet 15, frame 15, fit
 000f0000 ffffffff 00000000
-40d25c42 ffffffff 40d25c40
-c01cf296 ffffffff c01cf29a
-41bcfaff ffffffff 41bcfaff
-40f018dc ffffffff 40f018de
+40d1dac5 ffffffff 40d1dac5
+c01ca336 ffffffff c01ca33b
+41bd2269 ffffffff 41bd2269
+40efe66a ffffffff 40efe66c
 41b178c1 ffffffff 41b178c1
 40ee304d ffffffff 40ee304d
 4214fa50 ffffffff 4214fa54
@@ -222,10 +222,10 @@
 00000000 ffffffff 00000000
 // packet 17, frame 17, fit
 00110000 ffffffff 00000000
-40a90721 ffffffff 40a90726
-c02ae067 ffffffff c02ae068
-41d3cd55 ffffffff 41d3cd54
-40dfbcf6 ffffffff 40dfbcf7
+40aa9926 ffffffff 40aa992b
+c02c63c2 ffffffff c02c63c8
+41d35116 ffffffff 41d35115
+40e0a61d ffffffff 40e0a620
 41c52dc2 ffffffff 41c52dc2
 40ee38e4 ffffffff 40ee38e4
 423c5070 ffffffff 423c506b
@@ -235,10 +235,10 @@
 001c0030 ffffffff 00000000
 // packet 18, frame 18, fit
 00120000 ffffffff 00000000
-40d25c42 ffffffff 40d25c40
-c01cf296 ffffffff c01cf29a
-41bcfaff ffffffff 41bcfaff
-40f018dc ffffffff 40f018de
+40d1dac5 ffffffff 40d1dac5
+c01ca336 ffffffff c01ca33b
+41bd2269 ffffffff 41bd2269
+40efe66a ffffffff 40efe66c
 41b178c1 ffffffff 41b178c1
 40ee304d ffffffff 40ee304d
 4214fa50 ffffffff 4214fa54
@@ -261,10 +261,10 @@
 00000000 ffffffff 00000000
 // packet 20, frame 20, fit
 00140000 ffffffff 00000000
-40aa5d21 ffffffff 40aa5d24
-c02aa1a6 ffffffff c02aa1a7
-41d36647 ffffffff 41d36647
-40dfad34 ffffffff 40dfad34
+40ab8a12 ffffffff 40ab8a14
+c02bb95b ffffffff c02bb95c
+41d3095c ffffffff 41d3095c
+40e05624 ffffffff 40e05624
 41c5c952 ffffffff 41c5c952
 40ef88b3 ffffffff 40ef88b3
 42353050 ffffffff 4235305c
@@ -443,10 +443,10 @@
 00000000 ffffffff 00000000
 // packet 34, frame 34, fit
 00220000 ffffffff 00000000
-410d4c6e ffffffff 410d4c6c
-c09e84bb ffffffff c09e84bc
-41fd04d2 ffffffff 41fd04d3
-4181a162 ffffffff 4181a162
+410e1233 ffffffff 410e1232
+c09ef905 ffffffff c09ef907
+41fc8ec9 ffffffff 41fc8ec9
+4181c5a5 ffffffff 4181c5a5
 41f53be4 ffffffff 41f53be4
 4185e580 ffffffff 4185e580
 4289a528 ffffffff 4289a51c
