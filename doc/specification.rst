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

This document specifies the computation: the network with its row stores and
schedule, the statistics and the fit. Everything seen at the ports (the pixel
stream, the window, configuration and settings packets, the frame context,
the gaze packet, back-pressure, resets and test) is specified in
:doc:`interface`. The units, their clocks and the signals between them are
listed in :doc:`units`. The reference model in ``model/`` and the testbench
are written from these three documents. The requirements and the
architecture plan of the project are the authority where they are silent.

The RTL that implements this specification is frozen at commit ``a2e9904``.
From there on the RTL stays as it is, and any change of function is made
as an ECO on the frozen design's database.

Conventions
-----------

Coordinates are in window pixels, ``x`` to the right and ``y`` down, with
``(0, 0)`` at the window's top-left pixel. Multi-byte fields are little
endian. ``sat8(v)`` clamps ``v`` to ``[-128, 127]``. ``>>>`` is an
arithmetic right shift. ``LANES`` is the number of MAC lanes, set in
``et_pkg``, 16 or 32 (see `Row stores`_).

Frames
------

The frame parser crops each frame to the window of its context and passes
the window pixels to the network in raster order, at most one a cycle,
with their window coordinates. ``W`` and ``H`` obey the limits of
:doc:`interface`, section Settings packets, so every frame is a whole number
of groups (see `Levels`_). A frame's size and context slot travel with
its pixels, its rows and its sums, so frames of different window sizes can
follow each other.

A frame is *cut* when it is truncated or aborted (:doc:`interface`, sections
Window and Resets). No window pixel of it follows the cut. The engine then
does the following.

* The stem passes already queued complete. The frame's other columns in
  the stem feed are dropped, also where they wait behind the columns of an
  earlier frame that the stem still works on, and a stem row whose last pass
  was not issued is lost.
* Deep work of the frame that has not started is discarded. A pass that is
  in flight completes, and the row it belongs to is abandoned.
* Logit rows of the frame that were announced before the cut are labelled.
  The cut is then reported to the statistics unit behind them and behind
  the rows of every earlier frame.
* The statistics unit hands zero sums with the cut flags to the solver
  (see `Frame hand-over`_), and no fit runs. The packet is described in
  :doc:`interface`, section Packet contents.

The next frame starts from clean row state.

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

The weights and the requantization values of all layers sit in the weight
store as given in :doc:`interface`, section Weight store map.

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

The stem's requantization values are read from the weight store once per
frame, before its first stem pass. A deep layer's values are read before
each layer row.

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
     - ring slots 0 and 1, one slot each
     - one position, channel ``c`` at bits ``[8c+7:8c]``
   * - ``u_skipa``, ``u_skipb``
     - ``fakeram_256x128``
     - ring slots 2, 3 (``u_skipa``) and 4, 5 (``u_skipb``), words 0-127
       and 128-255
     - positions ``2m`` (bits 63:0) and ``2m+1`` (bits 127:64)
   * - ``u_l2a``, ``u_l2b``
     - ``fakeram_256x128``
     - L2 slots 0, 1 (``u_l2a``) and 2 (``u_l2b`` words 0-127), and the dec1
       row buffer (``u_l2b`` words 128-255)
     - L2: one position, 16 channels. dec1 buffer: two L1 positions as in
       the skip macros
   * - ``u_l3a``, ``u_l3b``, ``u_l3c``
     - ``fakeram7_64x256``
     - L3 slots 0, 1, 2, one row each
     - one position, 32 channels
   * - ``u_wgta``, ``u_wgtb``
     - ``fakeram7_256x256``
     - weight store (256 words of 512 bits, the low half in ``u_wgta``) and
       the two logit rows
     - 512 bits over both macros

Every macro is single port without write masks, so every write covers a
whole word. Padding is made by logic and never read from an unwritten word.

Slot rules:

* Raw store: window line ``y`` goes to the even or odd half by ``y mod 2``.
  While odd line ``2r+1`` arrives, each of its words is written only after
  the word of line ``2r-1`` at the same address has been read for the stem
  (see `Stem feed`_).
* Stem ring: the six slots of 256 positions form one ring of 192 units of
  eight positions, slot ``s`` holding units ``32 s`` to ``32 s + 31``. Each
  stem row takes ``W/16`` units right after the row before it, across
  frames, and runs on from one slot into the next and from slot 5 into
  slot 0. A row's position ``p`` lies at position ``8 o + p`` of its first
  slot ``s`` when that is below 256, and otherwise at ``8 o + p - 256`` of
  the next slot, ``o`` being the row's first unit within ``s``. A stem pass
  covers ``LANES/8`` positions from a multiple of ``LANES/8``, so that no
  pass straddles two slots when ``LANES/8`` divides eight (16 and 32
  lanes). A partial row of a cut frame is not counted, and the next row
  takes its place. enc2 reads its window from the ring, and dec1 reads its
  skip rows from it. A row is live while a remaining enc2 or dec1 pass reads
  it. Rows are let go in the order in which they were written.
* L2: enc2 row ``r`` of a frame goes to slot ``r mod 3``. dec2 row ``2g`` is
  written in place over enc2 row ``2g`` (its skip, read word by word before
  the write). dec2 row ``2g+1`` goes to the slot of enc2 row ``2g-1``, never
  over enc2 row ``2g+1``, which enc3 row ``g+1`` still reads.
* L3: enc3 row ``g`` goes to slot ``g mod 3``. mid_dw row ``g`` is written
  into slot ``(g+1) mod 3``, over enc3 row ``g-2``, which is its own input
  row for ``ky = 0``. Position ``p`` is written only after every pass that
  contains output ``p+1`` has fetched its operands, because output ``p+1``
  reads input ``p``. mid_pw row ``g`` is then written in place over mid_dw
  row ``g``, and dec2 rows ``2g`` and ``2g+1`` read it.
* dec1 row ``r`` goes to the dec1 row buffer, and the head reads it at once.
* Logit rows: head row ``i`` goes to logit slot ``i mod 2`` in the weight
  store (see `Argmax`_).

Passes
~~~~~~

A layer row has ``Wout x cout`` outputs in flat order ``f = p cout + c``. A
pass gives lanes ``0`` to ``LANES-1`` the outputs ``f0`` to
``f0 + LANES - 1``, with ``f0 = 0, LANES, 2 LANES, ...``. Lanes past the
row's end are idle. The lanes take the layer's terms in term order, at most
one a cycle, then hand their accumulators to drain registers and start the
next pass. ``ceil(LANES / 8)`` requantization units each empty eight drain
registers in order, and the results are written in flat order, a memory word
as soon as it is complete.

Sequencer order
~~~~~~~~~~~~~~~

The sequencer chooses its next pass at each pass boundary:

#. a stem pass, whenever the stem feed holds the columns it needs and,
   for the first pass of a row, the row may start;
#. otherwise the next pass of the current deep job, which is queued only
   while fewer than two passes are queued or in issue.

At most one deep pass is therefore queued ahead of issue, and a stem pass
that may start waits for at most about two deep passes.

Stem row ``n`` is the row that follows the ``n`` rows, across frames, whose
last pass was issued since the core reset. Each of its passes waits until
the unit it writes holds no live row. Its first pass also waits until

* if the row is its frame's first, fewer than seven of the eight entries
  of the deep list are in use, so one stays free for a cut, and
* if every frame in the deep list has the stem's width, row ``n - 6 - s``
  is not live.

The deep list holds the frames in order, each with the number of groups
whose first row has started, and an entry for each cut frame behind the
rows of the frames before it.

The last condition bounds the lag of the deep work within a run of frames
of one width as a ring of six rows would, so input faster than the line
rule overruns the stem feed. ``s`` is 0 after a core reset. When the deep work
starts a group whose width differs from that of the group it started
before, ``s`` takes the number of stem rows issued from that group's first
row on, that row included. The rows that pile up while the deep work finishes a wider frame are
thereby allowed for.

After a change of width with no vertical blanking, the narrower frame's
rows fill the ring behind the wider frame's last group while the deep work
finishes that group. At 16 lanes and ``W`` = 512, that group holds rows
``4g`` to ``4g+3`` (128 units) from before the frame's last window pixel,
and dec1 lets them go about 38,000, 40,000, 47,000 and 50,000 core cycles
after that pixel in RTL simulation. The stem writes the units of row ``r``
as line ``2r+1`` arrives, a unit every 16 pixels, and the rows of a cut
frame keep their units until the rows before them are let go. Within the
line rule the frames that follow have written at most 64, 64, 76 and 81
units by those four times, against 64, 96, 128 and 160 free. The worst case
is a frame of the wider window cut at the end of its line 1 and a third
frame behind it. No unit is spare at the first release, and a stem pass
that reaches a unit of row ``4g`` before dec1 lets it go waits within the
stem feed's allowance (see `Schedule model`_).

Within the frame-period rule of :doc:`interface`, section Frame context,
the deep list holds at most six entries: the frame in the deep work, the
two frames that may follow it, and a cut entry for each of them. The rule
on the list's last entry is then never reached.

Deep jobs run in this order, each row whole before the next starts:

* enc2 row ``2g`` (ready when stem row ``4g+1`` is complete), enc2 row
  ``2g+1`` (ready when stem row ``4g+3`` is complete);
* enc3 row ``g``, mid_dw row ``g``, mid_pw row ``g``;
* dec2 row ``2g``, then dec1 and head rows ``4g`` and ``4g+1`` (dec1 ``4g``,
  head ``4g``, dec1 ``4g+1``, head ``4g+1``);
* dec2 row ``2g+1``, then dec1 and head rows ``4g+2`` and ``4g+3``;
* then group ``g+1``, which may belong to the next frame.

A deep row starts when the previous deep row's results are written and its
own requantization values are loaded. A head row also waits until its logit
slot is free, that is, until the argmax holds at most one logit row. When
the row is done, the sequencer announces it to the argmax.

Stem feed
~~~~~~~~~

While odd window line ``2r+1`` arrives, every four pixels form a raw word.
Before the word is written, the words at the same address of line ``2r-1``
(odd half) and line ``2r`` (even half) are read, and the three rows of four
columns enter the stem feed. For ``r = 0`` the line above is padding. Stem
row ``r``'s pass at positions ``j0`` to ``j0 + LANES/8 - 1`` needs columns
``2 j0 - 1`` to ``2 j0 + LANES/4 - 1``, and column -1 is padding. The stem of
row ``r`` therefore runs while line ``2r+1`` arrives.

The feed holds 32 columns. When four new columns find no room, they are
lost, and the same number of padding columns is inserted as soon as there
is room again, so the rows stay aligned. This is an overrun, and its outcome
at the ports is given in :doc:`interface`, section Where requests meet.

From the first columns of a frame on, the feed counts the columns of the
frames before it that are still to be taken, lost ones included. When that
frame is cut while the stem still works on an earlier frame, the feed keeps
that many columns and drops the rest.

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
the last logit row. Logit row ``i-1`` is released once the last read of
window row ``2i-1`` has returned, and the last row of a frame once window row
``H-1`` has been read. A cut releases the row the argmax still holds.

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

Weights changed
~~~~~~~~~~~~~~~

A frame is in progress in the network from its frame begin until its last
logit row is announced or its cut is reported. Every weight-store write of a
configuration packet that is acknowledged in that span sets the frame's
weights-changed flag, which the packet carries as status bit 6. Such a
frame may run with a mix of old and new values (see `Requantization`_).

Statistics
----------

Boundary points
~~~~~~~~~~~~~~~

A pupil pixel is a boundary point when any of its four neighbours (left,
right, up, down) is not pupil. Pixels outside the window are not pupil. The
decision for row ``y`` is made when row ``y+1`` passes, so the unit keeps the
whole label row ``y`` (two bits a pixel) and the pupil bits of row ``y-1``.
The last row is decided against a row of background below the window. The
iris and glint accumulators are fed from the delayed row ``y`` as well.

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
pixel is counted by an 8-bit overflow counter, which saturates at 255, and
the glint overflow flag is set.

Frame hand-over
~~~~~~~~~~~~~~~

After the last label of a frame, or after a cut, the accumulators settle and
the unit offers the sums to the solver. The offer and the sums hold until
the solver is idle and has taken them, and the next frame's first label
waits for that. The
accumulators clear when a frame's first label leaves the argmax, never at
the frame start, so a short blanking cannot clear a frame that is still
being labelled. After a cut they are cleared before the offer, so a cut frame
hands over zero sums.

Fit
---

Arithmetic
~~~~~~~~~~

The solver works in IEEE-754 single precision with round to nearest even.
Every operation rounds its result. Results are never NaN or infinite, and
these rules apply:

* an infinity or NaN read from the settings (pivot floor or a coefficient)
  is read as the largest finite value with its sign bit and sets the
  FP-saturated flag;
* subnormal operands are read as zero;
* a result below the normal range before rounding is flushed to +0, and
  every zero result is +0;
* an overflow gives the largest finite value of its sign and sets the
  FP-saturated flag;
* ``a / 0``, including ``0 / 0``, gives the largest finite value with the
  sign bit of ``a`` xor that of the divisor, and sets the FP-saturated flag;
* comparisons treat -0 and +0 as equal.

The status flags follow this FP32 evaluation.

Blink
~~~~~

When the pupil pixel count is below the blink threshold, the packet reports
a blink and no ellipse fit runs. The iris and glint results are still
computed.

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
converted to FP32. Only the upper triangle of ``M`` is kept, and
``p = (a, b, d, e, f)``. The solver runs these steps in order:

#. Pivot floors ``F_k = floor x M_kk`` for ``k`` = 1 to 5, from the diagonal
   before elimination.
#. Elimination without pivoting, for ``k`` = 1 to 4. The pivot check
   ``M_kk > F_k`` comes first. Then for each row ``i`` from ``k+1`` to 5 in
   turn, ``factor = M_ki / M_kk`` by true division, ``M_ij = M_ij - factor x
   M_kj`` for ``j`` from ``i`` to 5 in increasing order, and ``q_i = q_i -
   factor x q_k``. The check ``M_55 > F_5`` follows column 4.
#. Back substitution for ``k`` = 5 down to 1: ``p_k = (q_k - M_k,k+1 p_k+1 -
   ... - M_k5 p_5) / M_kk``, subtracting each rounded product in increasing
   column order.
#. ``c = 1 - a`` and ``den = (4 a) c - b b``, with ``4 a`` formed first.
#. ``uc = (b e - (2 c) d) / den`` and ``vc = (b d - (2 a) e) / den``, each
   numerator formed as the first product minus the second, then
   ``xc = xr + uc`` and ``yc = yr + vc``.

The fit fails, and the packet has no centre, when

* the boundary point count is below the minimum, or the boundary rows are
  below their minimum (checked before any arithmetic);
* a pivot is not greater than its floor;
* ``den`` is not greater than 0;
* the centre lies outside ``[0, W-1] x [0, H-1]``.

A failed check ends the fit. A pupil of two rows or fewer fails by the
boundary row minimum at its reset value of 3.

Iris and glints
~~~~~~~~~~~~~~~

The iris centre is ``cx = sum x / n`` and ``cy = sum y / n``. The moments are
``sum x^2 / n - cx cx``, ``sum xy / n - cx cy`` and ``sum y^2 / n - cy cy``,
each division rounded before the subtraction. With ``n = 0`` these words are
0.

The glint point starts from ``(0, 0)``. For each used slot, in slot order,
the slot's centroid ``sum x / count`` and ``sum y / count`` is added to it.
The sum is then divided by the number of used slots.

Each integer sum and the count are converted to FP32 before the division.

Gaze
~~~~

With a valid fit and at least one glint, ``dx`` and ``dy`` are the glint
point minus the pupil centre, the squares and product ``dx dx``, ``dx dy``
and ``dy dy`` are formed, and

::

   gaze_x = c0 + (c1 dx) + (c2 dy) + (c3 dx^2) + (c4 dx dy) + (c5 dy^2)
   gaze_y = c6 + (c7 dx) + (c8 dy) + (c9 dx^2) + (c10 dx dy) + (c11 dy^2)

with each product rounded and the sums added from left to right. Without a
valid fit or without a glint, gaze is 0.

Solver timing
~~~~~~~~~~~~~

An idle solver copies the sums in 56 cycles from ``sums_valid`` to
``sums_taken``. Its longest frame takes 1,856 cycles from the start of the
copy to ``result_valid``. Sums offered while the solver is busy stay offered
until it is idle, so the solver never drops a frame.

Accuracy
~~~~~~~~

For a pupil whose outline is an ellipse, whole or cut by a straight edge,
the results lie within these bounds of a double-precision evaluation of the
same formulas on the same integer sums. Other boundary sets can leave the
normal equations ill-conditioned, and the FP32 evaluation alone defines the
result there.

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

The model in ``model/`` evaluates the formulas in FP32, in the order of
operations given above, and in double precision. The testbench compares
words 1 to 9 bit for bit with the FP32 evaluation and, for such pupils, holds
them within these bounds of the double-precision evaluation.

Throughput and row lifetimes
----------------------------

The sensor delivers one pixel per 16 core cycles. A window of 512 columns on
640-pixel lines gives one L1 row every 20,480 core cycles and one group
every 81,920. The network needs 260,608 MACs per L1 row at full width, which
is 80% of 16 lanes, 53% of 24 and 40% of 32, before pass overheads.

Pass costs
~~~~~~~~~~

A pass costs its terms plus 0.2 to 0.5 cycles on average. A mid_dw pass costs 2
to 3 cycles a term, because each of its terms needs a new window. A head pass
costs 8 to 10 cycles, because the head waits at each row for its logit slot
(see `Sequencer order`_). Each layer row adds about 25 cycles to load its
requantization values and first window. The cycles per layer row at ``W`` =
512, measured in RTL simulation, are:

.. list-table:: cycles per layer row at W = 512
   :header-rows: 1

   * - layer
     - 16 lanes
     - 24 lanes
     - 32 lanes
   * - enc3
     - 18,463
     - 12,415
     - 9,247
   * - mid_dw
     - 2,334
     - 2,352
     - 1,182
   * - mid_pw, dec2
     - 4,127
     - 2,784
     - 2,080
   * - dec1
     - 2,079
     - about 1,450
     - 1,060 to 1,249
   * - head
     - 542
     - 376
     - 320

The stem and enc2 were not measured row by row. The deep work of one group
takes about 67,000 cycles at 16 lanes and 43,000 at 24, against the 81,920
cycles in which the group's eight lines arrive.

Schedule model
~~~~~~~~~~~~~~

The schedule model (``model/schedule.py``) times each pass and asserts that
no row slot is overwritten while it is live. :doc:`schedule` lists, for each
pool at ``LANES`` 16 and 24, each slot's writer, its last reader and the
margin to its next write. The model runs frames of one width and places one
stem row in each ring slot. This is the conservative case of the stem
ring, because a row of ``W/16`` units in the ring of 192 is written over no
sooner than six rows later at any width.

The model still uses an earlier cost model: ``terms + 4`` cycles a pass,
31 cycles a mid_dw pass, ``max(12, 2 LANES)`` cycles a head pass and 24
cycles a row switch, with 5,000 cycles for the fit. Each pass costs more
there than in the built design, so its margins are expected to be on the
safe side. The model has not been rerun with the built figures.

The shortest line period in :doc:`interface`, section Window, is the
model's result. With lines of exactly ``1.25 W`` pixels at ``W`` = 64 and 16
lanes, the model schedules a stem row into its ring slot 740 cycles before
dec1 has read the row there, because the fixed pass and row overheads of a
narrow window exceed the 20% of line time that ``1.25 W`` leaves. In the
design, lines shorter than the rule, such as lines of exactly ``W`` pixels
at 16 lanes, are too fast for the network. The stem feed then fills and
overruns, so the frame's results are not defined and bit 10 is set in the
next packet offered, as :doc:`interface`, section Where requests meet, gives.

A stem pass whose columns have arrived holds 5 of the feed's 32 columns at
16 lanes (9 at 32), so it may wait 448 core cycles (384 at 32 lanes) before
the feed overruns. That covers a stem pass waiting behind two enc3 passes
(about 290 cycles).

Latency and frame period
~~~~~~~~~~~~~~~~~~~~~~~~

The latency from a frame's last window pixel to the end of its fit is the
deep work of its last group, the labels of its last rows, the hand-over and
the fit. With the solver's longest frame (see `Solver timing`_) and 16
cycles of hand-over in place of the model's 5,000 and 256 cycles, the
schedule model gives:

.. list-table:: latency to the end of the fit in core cycles, 16-line frames
   :header-rows: 1

   * - ``W``
     - ``LANES``
     - line (pixels)
     - latency
     - two frames
   * - 16
     - 16
     - 24
     - 4,525
     - 12,288
   * - 16
     - 24
     - 20
     - 4,171
     - 10,240
   * - 64
     - 16
     - 84
     - 11,221
     - 43,008
   * - 512
     - 16
     - 644
     - 73,717
     - 329,728
   * - 512
     - 24
     - 640
     - 52,408
     - 327,680

The frame-period rule for frames of one size in :doc:`interface`, section
Frame context, rests on these figures. At least two whole frames pass
between a frame's last window pixel and the start of the third frame after
it. Two frames of 16 lines of ``1.25 W + 4`` pixels last ``640 W + 2,048``
core cycles at 16 lanes. In the model this exceeds the latency by a factor
of at least 2.7 at every width from 16 to 512 at 16 lanes, and 2.4 at 24,
of which the table shows a few. The model has not been run at 32 lanes.
