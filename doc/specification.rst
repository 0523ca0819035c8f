Eye-tracking engine specification
=================================

The eye-tracking engine (``eye_tracker``) receives the eye camera's pixel
stream, labels every pixel of a configured window as background, pupil, iris
or glint with a small INT8 encoder-decoder network, accumulates boundary and
region statistics from the labels, fits the pupil ellipse in FP32 after the
last row and sends one gaze packet per frame on AXI4-Stream. It is one flat
hard block in ASAP7 with twelve SRAM macros. The core clock ``clk_core`` runs
at 1.0 GHz, sixteen times the 62.5 MHz pixel clock ``clk_pixel``, which is
asynchronous to it.

This document is the reference for the RTL, the reference model in
``model/`` and the testbench. The requirements and the architecture plan of
the project are the authority where this document is silent. Port timing and
register-level behaviour are in :doc:`interface`.

Conventions
-----------

Coordinates are in window pixels, ``x`` to the right and ``y`` down, with
``(0, 0)`` at the window's top-left pixel. Multi-byte fields are little
endian. ``sat8(v)`` clamps ``v`` to ``[-128, 127]``. ``>>>`` is an
arithmetic right shift. ``LANES`` is the number of MAC lanes, set in
``et_pkg`` and always a multiple of 8 (16, 24 or 32).

Block overview
--------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - function
   * - pixel capture
     - ``pixel_capture``
     - ``clk_pixel``
     - registers the stream and writes words into the FIFO
   * - input FIFO
     - ``async_fifo``
     - both
     - 16 words of 14 bits, Gray pointers, reset handshake
   * - frame parser
     - ``frame_parser``
     - ``clk_core``
     - frame and line tracking, window crop, configuration routing
   * - configuration decoder
     - ``config_decoder``
     - ``clk_core``
     - packet parsing, checksum, weight-word assembly
   * - settings
     - ``settings_regs``
     - ``clk_core``
     - shadow settings and three frame contexts
   * - CNN engine
     - ``cnn_engine``
     - ``clk_core``
     - raw store, stem feed, sequencer, lanes, requantization, row stores,
       weight store, argmax
   * - statistics
     - ``stats_unit``
     - ``clk_core``
     - label row buffer, boundary unit, pupil sums, iris moments, glint slots
   * - fit
     - ``fit_solver``
     - ``clk_core``
     - microcoded FP32 solver and gaze polynomial
   * - output
     - ``gaze_packet``
     - ``clk_core``
     - result buffer and AXI4-Stream master

Pixel stream
------------

A word is transferred on every rising edge of ``clk_pixel`` on which
``pixel_valid`` is high. There is no back-pressure. The markers are flags on
the word they come with.

.. list-table::
   :header-rows: 1

   * - marker
     - meaning
   * - ``pixel_frame_start``
     - first pixel of a frame; ``pixel_line_start`` is high too
   * - ``pixel_line_start``
     - first pixel of a line
   * - ``pixel_line_end``
     - last pixel of a line
   * - ``pixel_frame_end``
     - last pixel of a frame; ``pixel_line_end`` is high too

Inside a frame every valid word is a pixel of the current line, with its value
on ``pixel_data[9:0]``. Lines are numbered from 0 at the frame start and
pixels from 0 at each line start. Between a frame end and the next frame start
every valid word without markers is a configuration word. A frame of the
sensor has 400 lines of 640 pixels, but the engine only counts what arrives.

After either reset the core ignores every word until it sees a frame end or a
frame start. A word with ``pixel_frame_end`` outside a frame is a marker only:
its data is ignored and configuration may follow it. The readout must send
such a frame-end word before the first configuration after power-up.

Window
------

The window is ``W`` x ``H`` pixels with its top-left corner at line ``y0`` and
pixel ``x0`` of the frame. ``W`` is a multiple of 16 from 16 to 512 and ``H``
a multiple of 8 from 8 to 400. Pixels outside the window are dropped.

A frame is *truncated* when it ends (frame end, or a frame start without a
frame end) before the window's last line is complete, or when a window line
ends (line start or frame end) before its pixel ``x0 + W - 1``. A truncated
frame's remaining network work and its statistics are discarded, no fit runs,
and its packet carries the truncated flag. The next frame starts from a clean
row state.

Frames may follow each other with any vertical blanking, including none. The
line period must leave the network time to keep up, which it does when every
line has at least ``1.25 W`` pixels (horizontal blanking included) at
``LANES = 16`` (see `Throughput and row lifetimes`_).

Configuration packets
---------------------

A configuration word carries a tag in ``pixel_data[9:8]`` and a byte in
``pixel_data[7:0]``.

.. list-table::
   :header-rows: 1

   * - tag
     - kind
   * - ``2'b10``
     - header byte
   * - ``2'b00``
     - payload byte
   * - ``2'b11``
     - closing byte
   * - ``2'b01``
     - reserved; fails a packet in progress, ignored otherwise

A packet is five header bytes, the payload and three closing bytes.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - H0
     - type: ``0x01`` weight store, ``0x02`` settings
   * - H1, H2
     - start address, high byte first (weight store: word index; settings: 0)
   * - H3, H4
     - payload length in bytes, high byte first
   * - payload
     - ``length`` bytes
   * - C0, C1
     - count of payload bytes sent, high byte first
   * - C2
     - checksum: the sum of H0 to H4, the payload and C2 is 0 modulo 256

A packet *closes good* when the type is known, the address and length obey
the type's rule, exactly ``length`` payload bytes arrived, the count equals
``length`` and the checksum holds. It *fails* when any of these is false, when
a header byte arrives after the payload started or a tag comes out of order,
when a frame start or frame-end marker arrives before C2, or when either
reset cuts it. A header byte after a complete packet starts a new one.

Weight store packets
~~~~~~~~~~~~~~~~~~~~

The address is a word index of the weight store and the length is a non-zero
multiple of 64. The packet must lie inside the weight set (words 0 to
``WEIGHT_WORDS - 1``, 143 words); otherwise it fails at its header and
writes nothing. Payload bytes ``64k`` to ``64k + 63`` form word
``address + k``, byte ``i`` at bits ``[8i+7:8i]``. Each word is written to
the store as soon as its 64th byte arrives, before the packet closes.

Weights-valid status:

* every weight-word write clears it;
* a coverage pointer counts the words loaded in order: a weight packet that
  closes good with ``address`` equal to the pointer advances it by
  ``length / 64``; one that closes good at address 0 sets it to
  ``length / 64``; any other weight packet, and any weight packet that fails,
  sets it to 0;
* it is set when a good closing brings the pointer to ``WEIGHT_WORDS`` or
  beyond;
* a core reset clears it and the pointer. The store's contents are kept.

A host therefore loads the weights in ascending, contiguous packets, and a
corrupt or partial load is never reported as valid.

Settings packets
~~~~~~~~~~~~~~~~

The address is 0 and the length is 72, the whole settings set. Payload bytes
are written into the shadow settings as they arrive, and every write clears
settings-valid. A good closing sets settings-valid again, provided the
window fields are legal (``W`` and ``H`` as above, ``x0 + W <= 1024``,
``y0 + H <= 512``); illegal fields make the packet fail.

.. list-table:: settings set
   :header-rows: 1

   * - bytes
     - field
     - reset value
   * - 0-1
     - ``x0``, bits 9:0
     - 64
   * - 2-3
     - ``y0``, bits 8:0
     - 0
   * - 4-5
     - ``W``, bits 9:0
     - 512
   * - 6-7
     - ``H``, bits 8:0
     - 400
   * - 8-11
     - blink threshold, pupil pixels, bits 17:0
     - 256
   * - 12-13
     - minimum boundary points
     - 12
   * - 14-15
     - minimum boundary rows
     - 3
   * - 16-19
     - pivot floor, FP32
     - ``2^-20`` (``0x35800000``)
   * - 20-43
     - gaze x coefficients ``c0`` to ``c5``, FP32
     - ``c1 = 1.0``, others 0
   * - 44-67
     - gaze y coefficients ``c6`` to ``c11``, FP32
     - ``c8 = 1.0``, others 0
   * - 68-71
     - reserved, ignored
     - 0

Frame context
~~~~~~~~~~~~~

At each accepted frame start the core numbers the frame (16-bit count from 0
after a core reset) and fills one of three context slots, chosen by the frame
number modulo 3. The slot receives the shadow settings when settings-valid is
set, and otherwise a copy of the previous frame's context with the
settings-stale flag. It also records whether weights-valid was set. Every
later stage of that frame (crop, network, statistics, fit, packet) reads only
its own slot, so a settings or weight load during the tail of frame N never
reaches frame N.

Network
-------

Levels
~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - positions per row
     - rows
     - channels
   * - window
     - ``W``
     - ``H``
     - 1
   * - L1
     - ``W1 = W/2``
     - ``H1 = H/2``
     - 8
   * - L2
     - ``W2 = W/4``
     - ``H2 = H/4``
     - 16
   * - L3
     - ``W3 = W/8``
     - ``H3 = H/8``
     - 32

A *group* ``g`` is L1 rows ``4g`` to ``4g+3``, L2 rows ``2g`` and ``2g+1``
and L3 row ``g``, built from window lines ``8g`` to ``8g+7``.

Layers
~~~~~~

All activations are INT8 and all weights INT8. ``in[r][p][c]`` is the layer's
input at row ``r``, position ``p``, channel ``c``.

.. list-table::
   :header-rows: 1

   * - layer
     - operation
     - input
     - ``cin``
     - ``cout``
     - terms
     - ReLU
     - skip
   * - stem
     - 3x3, stride 2
     - window
     - 1
     - 8
     - 9
     - yes
     - no
   * - enc2
     - 3x3, stride 2
     - stem (L1)
     - 8
     - 16
     - 72
     - yes
     - no
   * - enc3
     - 3x3, stride 2
     - enc2 (L2)
     - 16
     - 32
     - 144
     - yes
     - no
   * - mid_dw
     - 3x3 depthwise, stride 1
     - enc3 (L3)
     - 1 per channel
     - 32
     - 9
     - yes
     - no
   * - mid_pw
     - 1x1
     - mid_dw (L3)
     - 32
     - 32
     - 32
     - yes
     - no
   * - dec2
     - upsample x2, 1x1
     - mid_pw (L3)
     - 32
     - 16
     - 32
     - yes
     - enc2 row
   * - dec1
     - upsample x2, 1x1
     - dec2 (L2)
     - 16
     - 8
     - 16
     - yes
     - stem row
   * - head
     - 1x1
     - dec1 (L1)
     - 8
     - 4
     - 8
     - no
     - no

Stem input: ``s(y, x) = (pixel >> 2) - 128`` for pixels in the window, and
``-128`` for ``y < 0`` or ``x < 0``.

3x3 stride 2 (stem, enc2, enc3): output row ``r`` position ``p`` reads input
rows ``2r-1+ky`` and positions ``2p-1+kx`` for ``ky, kx`` in 0 to 2. Term
``t = (3 ky + kx) cin + ci``. Rows and positions below 0 read the padding
value (-128 for the stem, 0 otherwise). No window ever reaches below or right
of its input.

3x3 depthwise stride 1 (mid_dw): output row ``r`` position ``p`` channel
``c`` reads input rows ``r-2+ky``, positions ``p-1+kx`` and channel ``c``,
term ``t = 3 ky + kx``. Rows below 0 and positions outside ``[0, W3-1]``
read 0.

1x1 with upsampling (dec2, dec1): output row ``r`` position ``p`` reads input
row ``r >> 1`` position ``p >> 1`` (nearest neighbour), term ``t = ci``.
1x1 without upsampling (mid_pw, head): same row and position, ``t = ci``.

Accumulation is exact in INT32: ``acc = sum over t of w[t][c] * a_t``.

Requantization
~~~~~~~~~~~~~~

Each output channel has a bias ``b`` (signed 24 bits), a multiplier ``m``
(unsigned 16 bits) and a shift ``s`` (0 to 31).

::

   v = (acc + b)           as 32-bit two's complement
   P = v * m               signed 48 bits
   R = (P + (s > 0 ? 2^(s-1) : 0)) >>> s
   y = sat8(R)

The rounding is half up. Layers with a skip then form
``y = sat8(y + skip)``, where ``skip`` is the INT8 skip value at the same row,
position and channel. Layers with ReLU finally take ``max(y, 0)``.

Weight store layout
~~~~~~~~~~~~~~~~~~~

The weight store is 256 words of 512 bits (both ``fakeram7_256x256`` macros
at one address, the low half in ``u_wgta``). A layer's weights take
``ceil(terms / tpw)`` words, ``tpw = 64 / cout`` terms a word, and weight
``w[t][c]`` is byte ``(t mod tpw) cout + c`` of word ``base + t / tpw``.
Requantization values are eight channels a word, eight bytes a channel:
bias in bytes 0-2, byte 3 unused, multiplier in bytes 4-5, shift in bits 4:0
of byte 6, byte 7 unused.

.. list-table::
   :header-rows: 1

   * - layer
     - weight words
     - weight base
     - requant words
     - requant base
   * - stem
     - 2
     - 0
     - 1
     - 124
   * - enc2
     - 18
     - 2
     - 2
     - 125
   * - enc3
     - 72
     - 20
     - 4
     - 127
   * - mid_dw
     - 5
     - 92
     - 4
     - 131
   * - mid_pw
     - 16
     - 97
     - 4
     - 135
   * - dec2
     - 8
     - 113
     - 2
     - 139
   * - dec1
     - 2
     - 121
     - 1
     - 141
   * - head
     - 1
     - 123
     - 1
     - 142

``WEIGHT_WORDS`` is 143. Words 224 to 239 and 240 to 255 hold the two logit
rows (`Argmax`_). Words 143 to 223 are unused.

Row stores
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - content
     - word
   * - ``u_raw``
     - ``fakeram_256x64``
     - raw window rows: even rows at words 0-127, odd rows at 128-255
     - four pixels, pixel ``4k+i`` at bits ``[16i+9:16i]``, upper bits 0
   * - ``u_l1a``, ``u_l1b``
     - ``fakeram_256x64``
     - ring slots 0 and 1, one L1 row each
     - one position, channel ``c`` at bits ``[8c+7:8c]``
   * - ``u_skipa``, ``u_skipb``
     - ``fakeram_256x128``
     - ring slots 2, 3 (``u_skipa``) and 4, 5 (``u_skipb``), words 0-127
       and 128-255
     - positions ``2m`` (bits 63:0) and ``2m+1`` (bits 127:64)
   * - ``u_l2a``, ``u_l2b``
     - ``fakeram_256x128``
     - L2 slots 0, 1 (``u_l2a``) and 2 (``u_l2b`` words 0-127); the dec1
       row buffer (``u_l2b`` words 128-255)
     - L2: one position, 16 channels; dec1 buffer: two L1 positions as in
       the skip macros
   * - ``u_l3a``, ``u_l3b``, ``u_l3c``
     - ``fakeram7_64x256``
     - L3 slots 0, 1, 2, one row each
     - one position, 32 channels
   * - ``u_wgta``, ``u_wgtb``
     - ``fakeram7_256x256``
     - weight store
     - 512 bits over both macros

Every macro is single port without write masks, so every write covers a
whole word. Padding is made by logic and never read from an unwritten word.

Slot rules:

* Raw store: window line ``y`` goes to the even or odd half by ``y mod 2``.
  While odd line ``2r+1`` arrives, each of its words is written only after
  the word of line ``2r-1`` at the same address has been read for the stem
  (see `Stem feed`_).
* Stem ring: stem row ``r`` goes to slot ``n mod 6``, where ``n`` counts
  stem rows since the core reset, across frames. enc2 reads its window from
  the ring, and dec1 reads its skip rows from it.
* L2: enc2 row ``r`` of a frame goes to slot ``r mod 3``. dec2 row ``2g`` is
  written in place over enc2 row ``2g`` (its skip, read word by word before
  the write). dec2 row ``2g+1`` goes to the slot of enc2 row ``2g-1``, never
  over enc2 row ``2g+1``, which enc3 row ``g+1`` still reads.
* L3: enc3 row ``g`` goes to slot ``g mod 3``. mid_dw row ``g`` is written
  into slot ``(g+1) mod 3`` (enc3 row ``g-2``) one position behind the
  depthwise window: position ``p`` is written only after position ``p+1``
  of every input row has been read. mid_pw row ``g`` is then written in place
  over mid_dw row ``g``. dec2 rows ``2g`` and ``2g+1`` read it.
* dec1 row ``r`` goes to the dec1 row buffer, and the head reads it at once.

Passes
~~~~~~

A layer row has ``Wout x cout`` outputs in flat order ``f = p cout + c``. A
pass gives lanes ``0`` to ``LANES-1`` the outputs ``f0`` to
``f0 + LANES - 1``, with ``f0 = 0, LANES, 2 LANES, ...``; lanes past the
row's end are idle. Every lane runs all the layer's terms, one a cycle, in
term order, then hands its accumulator to a drain register and starts the
next pass. ``ceil(LANES / 8)`` requantization units each empty eight drain
registers in order, and the results are written in flat order, a memory word
as soon as it is complete.

Sequencer order
~~~~~~~~~~~~~~~

The sequencer chooses its next pass at every pass boundary:

#. a stem pass, whenever the stem feed holds the columns it needs;
#. otherwise the next pass of the current deep job.

Deep jobs run in this order, each row whole before the next starts:

* enc2 row ``2g`` (ready when stem row ``4g+1`` is complete), enc2 row
  ``2g+1`` (ready when stem row ``4g+3`` is complete);
* enc3 row ``g``, mid_dw row ``g``, mid_pw row ``g``;
* dec2 row ``2g``, then dec1 and head rows ``4g`` and ``4g+1`` (dec1 ``4g``,
  head ``4g``, dec1 ``4g+1``, head ``4g+1``);
* dec2 row ``2g+1``, then dec1 and head rows ``4g+2`` and ``4g+3``;
* then group ``g+1``, which may belong to the next frame.

The head is paced by the argmax unit (below): head row ``i`` waits until the
logit slot it writes is free.

Stem feed
~~~~~~~~~

While odd window line ``2r+1`` arrives, every four pixels form a raw word.
Before the word is written, the words at the same address of line ``2r-1``
(odd half) and line ``2r`` (even half) are read, and the three rows of four
columns enter the stem feed. For ``r = 0`` the line above is padding. Stem
row ``r``'s pass at positions ``j0`` to ``j0 + LANES/8 - 1`` needs columns
``2 j0 - 1`` to ``2 j0 + LANES/4 - 1``; column -1 is padding. The stem of
row ``r`` therefore runs while line ``2r+1`` arrives.

Argmax
~~~~~~

The head writes logit row ``i`` (four INT8 logits per L1 position, class
``k`` at byte ``4 (p mod 16) + k`` of word ``224 + 16 (i mod 2) + p / 16``)
into the weight store. For window pixel ``(x, y)``::

   i0 = y >> 1,  i1 = min(i0 + (y & 1), H1 - 1)
   j0 = x >> 1,  j1 = min(j0 + (x & 1), W1 - 1)
   V[k] = Z[i0][j0][k] + Z[i0][j1][k] + Z[i1][j0][k] + Z[i1][j1][k]
   label = the k with the largest V[k], the lowest k on a tie

This is bilinear x2 upsampling scaled by four, so every window pixel gets its
own label. Labels leave in row order, one a cycle: window row 0 after logit
row 0, rows ``2i-1`` and ``2i`` after logit row ``i``, and row ``H-1`` after
the last logit row. The head writes logit row ``i+1`` over row ``i-1`` only
after window row ``2i-1`` has left.

.. list-table:: classes
   :header-rows: 1

   * - label
     - class
   * - 0
     - background
   * - 1
     - pupil
   * - 2
     - iris
   * - 3
     - glint

Statistics
----------

Boundary points
~~~~~~~~~~~~~~~

A pupil pixel is a boundary point when any of its four neighbours (left,
right, up, down) is not pupil; pixels outside the window are not pupil. The
decision for row ``y`` is made when row ``y+1`` passes, so the unit keeps the
whole label row ``y`` (two bits a pixel) and the pupil bits of row ``y-1``.
The iris and glint accumulators are fed from the delayed row ``y`` as well.

The reference point ``(xr, yr)`` is the first boundary point of the frame in
raster order. With ``u = x - xr`` and ``v = y - yr`` the unit keeps exact
integer sums ``S_pq = sum of u^p v^q`` over all boundary points for
``p + q <= 4`` (15 sums, 56-bit signed), the boundary point count, the number
of rows with a boundary point, and the pupil pixel count.

Iris
~~~~

Iris pixels (label 2) give ``n``, ``sum x``, ``sum y``, ``sum x^2``,
``sum xy`` and ``sum y^2`` in window coordinates, exact and unsigned.

Glint slots
~~~~~~~~~~~

Eight slots each hold a count, ``sum x``, ``sum y`` and a bounding box. Glint
pixels (label 3) are taken in raster order. A pixel ``(x, y)`` matches a used
slot when ``xmin - 2 <= x <= xmax + 2`` and ``y <= ymax + 2``. The
lowest-numbered matching slot takes the pixel and grows its box. With no
match, the lowest-numbered free slot opens with it. With no free slot the
8-bit overflow counter counts it (saturating) and the glint overflow flag is
set.

Frame hand-over
~~~~~~~~~~~~~~~

After the last label of a frame the unit offers all sums to the solver, which
takes them within 256 cycles. The accumulators clear just before the first
label of the next frame, never at the incoming frame start, so a short
blanking cannot clear a frame that is still being labelled.

Fit
---

The solver works in IEEE-754 single precision with round to nearest even.
Results never are NaN or infinite: an overflow, or a division by zero,
saturates to the largest finite value of the right sign and sets the
FP-saturated flag. Subnormal results are flushed to zero.

Blink
~~~~~

When the pupil pixel count is below the blink threshold, the packet reports
a blink and no fit runs.

Ellipse
~~~~~~~

The conic ``a u^2 + b uv + c v^2 + d u + e v + f = 0`` with ``a + c = 1`` is
fitted by least squares over the boundary points. With features
``phi = (u^2 - v^2, uv, u, v, 1)`` and target ``-v^2``, the normal equations
``M p = q`` have

::

   M11 = S40 - 2 S22 + S04   M12 = S31 - S13   M13 = S30 - S12
   M14 = S21 - S03           M15 = S20 - S02   M22 = S22
   M23 = S21   M24 = S12     M25 = S11         M33 = S20
   M34 = S11   M35 = S10     M44 = S02         M45 = S01
   M55 = S00
   q1 = S04 - S22   q2 = -S13   q3 = -S12   q4 = -S03   q5 = -S02

The differences are formed in exact integer arithmetic and only then
converted to FP32. Gaussian elimination without pivoting, in column order,
solves for ``p = (a, b, d, e, f)``, and ``c = 1 - a``. The centre is

::

   den = 4 a c - b^2
   uc = (b e - 2 c d) / den,   vc = (b d - 2 a e) / den
   xc = xr + uc,               yc = yr + vc

The fit fails, and the packet has no centre, when

* the boundary point count is below the minimum, or the boundary rows are
  below their minimum;
* a pivot after elimination is not above the pivot floor times the original
  diagonal element of its row;
* ``den`` is not positive;
* the centre lies outside ``[0, W-1] x [0, H-1]``.

Iris and glints
~~~~~~~~~~~~~~~

The iris centre is ``(sum x / n, sum y / n)`` and its second moments are
``sum x^2 / n - cx^2``, ``sum xy / n - cx cy`` and ``sum y^2 / n - cy^2``.
With ``n = 0`` these words are 0. Each used glint slot gives its centroid,
and the glint point is the mean of those centroids.

Gaze
~~~~

With a valid fit and at least one glint, ``dx`` and ``dy`` are the glint
point minus the pupil centre, and

::

   gaze_x = c0 + c1 dx + c2 dy + c3 dx^2 + c4 dx dy + c5 dy^2
   gaze_y = c6 + c7 dx + c8 dy + c9 dx^2 + c10 dx dy + c11 dy^2

With no glint, gaze is 0 and the no-glint flag is set.

Accuracy
~~~~~~~~

Against a double-precision evaluation of the same formulas on the same
integer sums, the RTL's results must lie within these bounds.

.. list-table::
   :header-rows: 1

   * - result
     - bound
   * - pupil centre
     - 0.05 px
   * - iris centre
     - 0.01 px
   * - iris moments
     - 0.05 px\ :sup:`2` or 1e-4 relative, whichever is larger
   * - gaze
     - 1e-3 absolute or 1e-4 relative, whichever is larger

The model in ``model/`` evaluates the formulas in FP32 in the order given
here and in double precision, and reports the largest difference over the
test cases.

Gaze packet
-----------

One packet of twelve 32-bit words leaves for every frame that reaches its
end or is cut short. ``gaze_tlast`` is high with word 11.

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0
     - bits 31:16 frame number, bits 15:0 status
   * - 1, 2
     - gaze x, gaze y (FP32)
   * - 3, 4
     - pupil centre x, y (FP32, window pixels)
   * - 5, 6
     - iris centre x, y (FP32)
   * - 7, 8, 9
     - iris moments xx, xy, yy (FP32)
   * - 10
     - bits 31:24 dropped results, bits 23:16 glint overflow count,
       bits 3:0 glint slots used
   * - 11
     - bits 31:18 boundary rows, bits 17:0 pupil pixel count

.. list-table:: status bits
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - blink
     - the pupil count is below the blink threshold
   * - 1
     - fit failed
     - a fit check failed, or the frame was blinked, cut or aborted
   * - 2
     - no glint
     - no glint slot was used
   * - 3
     - truncated
     - the frame was cut short
   * - 4
     - aborted
     - ``rst_pixel_n`` was asserted during the frame
   * - 5
     - weights invalid
     - weights-valid was clear at the frame start
   * - 6
     - weights changed
     - a weight word was written while the frame's network work ran
   * - 7
     - settings stale
     - settings-valid was clear at the frame start
   * - 8
     - results dropped
     - word 10's dropped count is not zero
   * - 9
     - glint overflow
     - more than eight glints
   * - 10
     - input overflow
     - input words were lost since the previous packet
   * - 11
     - FP saturated
     - an FP32 result saturated

A truncated or aborted frame's packet carries zero in words 1 to 9.

Back-pressure
~~~~~~~~~~~~~

A packet whose first word has been offered is sent whole, in order, whatever
``gaze_tready`` does. One finished result can wait behind it. A newer result
replaces a waiting one, and the dropped count (saturating at 255) goes out in
the next packet sent, then restarts from 0. The packet leaves no more than
350,000 core cycles after the frame's last active pixel when ``gaze_tready``
is high.

Resets
------

``rst_core_n`` and ``rst_pixel_n`` are active low, asserted asynchronously
and released through a two-flop synchronizer in their own domain. Each must
stay low for at least four cycles of its own clock. Every other flop resets
synchronously from the synchronized reset, because ASAP7's scan flops have no
asynchronous reset. The ``clock_gate`` wrapper opens its gate while its
domain is in reset, so that the synchronous reset reaches every gated flop.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_pixel_n`` alone
     - The FIFO is cleared on both sides and the words that arrive during
       the reset are dropped. The core abandons the frame in progress and
       sends its packet with the aborted flag. Settings and weights are
       kept. The core then waits for a frame start or frame end.
   * - ``rst_core_n`` alone
     - The core is cleared, including settings (to reset values),
       weights-valid and the frame number. The pixel side drops every word
       until the core has left reset. A packet in progress is cut and
       ``gaze_tvalid`` is low during reset; the transmitter's input must be
       reset with ``rst_core_n``. The core then waits for a frame start or
       frame end.

FIFO reset handshake: either reset clears both FIFO sides. Each side holds its
pointer and its synchronized copy of the other side's pointer at zero, and
leaves reset only after the other side has reported, through a synchronizer,
that it has cleared. No word is lost or duplicated after both sides have left
reset, and a word in the first cycle after release is accepted.

Test
----

Every flop except the reset and CDC synchronizer stages is a scan flop.
``scan_enable`` selects shift, and ``test_mode`` holds the clock gates open
and bypasses nothing else. Eight chains run on ``clk_core`` and one on
``clk_pixel``; the flow stitches them by location. In the RTL ``scan_out`` is
tied low.

Throughput and row lifetimes
----------------------------

The sensor delivers one pixel per 16 core cycles. A window of 512 columns
on 640-pixel lines gives one L1 row every 20,480 core cycles and one group
every 81,920. The network needs 260,608 MACs per L1 row at full width, which
is 80% of 16 lanes, 53% of 24 and 40% of 32, before pass overheads. The
model's schedule (``model/schedule.py``) times every pass with the cost
model below and asserts that no row slot is overwritten while it is live.

.. list-table:: pass cost model
   :header-rows: 1

   * - item
     - core cycles
   * - a pass of a layer with ``terms`` terms
     - ``terms + 4``
   * - a mid_dw pass
     - ``3 x 9 + 4``
   * - a head pass
     - ``max(8 + 4, LANES / 4 x 8)``, paced by the argmax at two labels per
       position
   * - a new layer row (parameters and first window)
     - 24

The row-lifetime tables in :doc:`schedule` list, for each pool at
``LANES`` 16 and 24, every slot's writer, its last reader and the margin to
its next write.
