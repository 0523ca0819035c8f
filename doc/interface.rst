Interface
=========

From outside, ``eye_tracker`` is a sink for the pixel stream of the eye camera
and a source of gaze packets. The readout pushes pixels on ``clk_pixel``,
with configuration packets in the gaps between frames. The engine answers
each frame with one packet of twelve 32-bit words on an AXI4-Stream master
on ``clk_core``. The two clocks are asynchronous. The values carried in a
packet are computed as :doc:`specification` defines, and this document gives
everything else that can be seen at the ports.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 36 24

   * - port
     - dir
     - width
     - clock
     - function
     - timing budget
   * - ``clk_core``
     - in
     - 1
     -
     - core clock
     - 1.0 ns period in ``func``, 10.0 ns in ``shift``
   * - ``clk_pixel``
     - in
     - 1
     -
     - pixel clock, asynchronous to ``clk_core``
     - 16.0 ns period in ``func``, 10.0 ns in ``shift``
   * - ``rst_core_n``
     - in
     - 1
     - none
     - core reset, active low
     - asynchronous, 1.0 ns to its synchronizer
   * - ``rst_pixel_n``
     - in
     - 1
     - none
     - pixel side reset, active low
     - asynchronous, 1.0 ns to its synchronizer
   * - ``pixel_valid``
     - in
     - 1
     - ``clk_pixel``
     - a word is transferred
     - input delay 8.0 ns max, 0 min, after the ``clk_pixel`` pin
   * - ``pixel_data``
     - in
     - 10
     - ``clk_pixel``
     - pixel value, or tag and byte between frames
     - as ``pixel_valid``
   * - ``pixel_frame_start``
     - in
     - 1
     - ``clk_pixel``
     - first pixel of a frame
     - as ``pixel_valid``
   * - ``pixel_frame_end``
     - in
     - 1
     - ``clk_pixel``
     - last pixel of a frame, or a marker between frames
     - as ``pixel_valid``
   * - ``pixel_line_start``
     - in
     - 1
     - ``clk_pixel``
     - first pixel of a line
     - as ``pixel_valid``
   * - ``pixel_line_end``
     - in
     - 1
     - ``clk_pixel``
     - last pixel of a line
     - as ``pixel_valid``
   * - ``gaze_tvalid``
     - out
     - 1
     - ``clk_core``
     - a packet word is offered
     - output delay 380 ps max, 0 min, against the mean clock arrival
   * - ``gaze_tready``
     - in
     - 1
     - ``clk_core``
     - the transmitter takes the word
     - input delay 380 ps max, 0 min, against the mean clock arrival
   * - ``gaze_tdata``
     - out
     - 32
     - ``clk_core``
     - packet word
     - as ``gaze_tvalid``
   * - ``gaze_tlast``
     - out
     - 1
     - ``clk_core``
     - last word of a packet
     - as ``gaze_tvalid``
   * - ``scan_enable``
     - in
     - 1
     - none
     - selects the scan path of the scan flops and opens the clock gates
     - static, 0 in ``func`` and 1 in ``shift``
   * - ``test_mode``
     - in
     - 1
     - none
     - holds the clock gates open
     - static, 0 in ``func`` and 1 in ``shift``
   * - ``scan_in``
     - in
     - 9
     - see `Test ports`_
     - scan chain inputs
     - input delay 3.0 ns max, 0 min, in ``shift``
   * - ``scan_out``
     - out
     - 9
     - see `Test ports`_
     - scan chain outputs
     - output delay 3.0 ns max, 0 min, in ``shift``

The budgets of the pixel and gaze ports hold in ``func``. The pixel inputs
are timed from the ``clk_pixel`` edge at the block pin, because the
readout data travel across the die beside their clock. The gaze ports are
timed against the mean arrival of ``clk_core`` at the block registers, so
the transmitter in the notch must be clocked at that arrival. The inputs are
driven by a ``BUFx4_ASAP7_75t_R`` and the outputs drive 5 fF. A reset
input may change at any time, and only its path to the first synchronizer
stage is bounded. The scan ports are timed in ``shift`` only, each against
the clock of its chain.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_enable``
     - ``test_mode``
     - ``clk_core``
     - ``clk_pixel``
   * - ``func``
     - 0
     - 0
     - 1.0 GHz
     - 62.5 MHz
   * - ``shift``
     - 1
     - 1
     - 100 MHz
     - 100 MHz

Pixel stream
------------

A word is transferred at each rising edge of ``clk_pixel`` at which
``pixel_valid`` is high. The stream has no back-pressure. The four markers
are flags on the word they arrive with, and they are read only on valid
words.

.. list-table::
   :header-rows: 1

   * - marker
     - inside a frame
     - between frames
   * - ``pixel_frame_start``
     - ends the frame in progress and starts a new one with this pixel as
       pixel 0 of line 0
     - starts a frame with this pixel as pixel 0 of line 0
   * - ``pixel_line_start``
     - starts the next line with this pixel as pixel 0
     - the word is ignored
   * - ``pixel_line_end``
     - not used for counting
     - the word is ignored
   * - ``pixel_frame_end``
     - this pixel is the last of the frame, which ends
     - a frame-end marker, whose data and other flags are ignored

The readout sends ``pixel_line_start`` with each ``pixel_frame_start`` and
``pixel_line_end`` with each ``pixel_frame_end``. On one word, the frame
markers take precedence over the line markers. A line start on a frame-end
word still starts a new line with that pixel. A word with both frame markers
is a frame of one pixel, which is truncated. A line ends at the next
line start or at the end of its frame, so a missing ``pixel_line_end`` is not
detected. Line numbers count from 0 at the frame start, and pixel numbers
from 0 at each line start. The counts stop at 1023 lines and 2047 pixels,
beyond every legal window. A sensor frame has 400 lines of 640 pixels, but
the engine counts only what arrives.

Between a frame end and the next frame start, each valid word without
markers is a configuration word (see `Configuration`_). Frames may follow
each other with any vertical blanking, including none.

Window
~~~~~~

Each frame is cut to the window of its context (see `Frame context`_). The
pixel at line ``y`` and pixel number ``x`` of the frame is in the window when
``y0 <= y < y0 + H`` and ``x0 <= x < x0 + W``, and it is window pixel
``(x - x0, y - y0)``. Pixels outside the window are dropped.

A frame is *complete* when its window pixel ``(W - 1, H - 1)`` has arrived.
It is *truncated* when it ends (frame end, or a frame start without a frame
end) before it is complete, or when a window line ends before its pixel
``x0 + W - 1``. The remaining work and statistics of a truncated frame are
discarded and its packet is flagged (see `Packet contents`_). The next frame
starts from a clean state. Lines and pixels after the last window pixel
change nothing.

Each line period, from one line start to the next and counting horizontal
blanking, must be at least ``16 (1.25 W + 4)`` cycles of ``clk_core`` when
the block is built with ``LANES`` = 16, which is ``1.25 W + 4`` cycles of
``clk_pixel`` at 62.5 MHz, and at least ``16 x 1.25 W`` cycles of
``clk_core`` with ``LANES`` = 32. ``LANES`` is set in ``et_pkg``.
The rule counts core cycles because the network runs on ``clk_core``, so a
faster pixel clock with sparse words does not relax it. It applies from each
line start of a frame to the frame's next line start. The next frame may
start at once after a frame's last line, and after a line that a frame end
cuts short. With shorter lines
the network can fall behind (see `Where requests meet`_).

Configuration
-------------

A configuration word carries a tag in ``pixel_data[9:8]`` and a byte in
``pixel_data[7:0]``.

.. list-table::
   :header-rows: 1

   * - tag
     - byte kind
   * - ``2'b10``
     - header
   * - ``2'b00``
     - payload
   * - ``2'b11``
     - closing
   * - ``2'b01``
     - reserved: fails a packet in progress, ignored otherwise

A packet is five header bytes, the payload and three closing bytes. Header
fields are sent high byte first, and multi-byte fields in the payload are
little endian.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - H0
     - type: ``0x01`` weight store, ``0x02`` settings
   * - H1, H2
     - start address (weight store: word index, settings: 0)
   * - H3, H4
     - payload length in bytes
   * - payload
     - ``length`` bytes
   * - C0, C1
     - count of payload bytes sent, high byte first
   * - C2
     - checksum: H0 to H4, the payload and C2 sum to 0 modulo 256

A packet *closes good* at C2 when the type is known, the address and length
obey the rule of the type, exactly ``length`` payload bytes arrived, the count
equals ``length`` and the checksum holds. It *fails* when any of these is
false, when a byte arrives out of order, or when a frame start, a frame-end
marker or either reset comes before C2. The header rules are checked at H4,
and a payload byte beyond ``length`` fails the packet at once.
A header byte that arrives when no packet is in progress starts a new one as
its H0. A header byte after H4 fails the packet in progress and starts a new
one in the same way. Payload and closing bytes outside a packet, including
those after a failure, are ignored until the next header byte.

A packet takes effect as its bytes arrive, and the closing only decides the
status.

Weight store packets
~~~~~~~~~~~~~~~~~~~~

The address is a word index and the length a non-zero multiple of 64. The
packet must lie inside the weight set, words 0 to 142, or it fails at H4 and
writes nothing. Payload bytes ``64k`` to ``64k + 63`` form word
``address + k``, with byte ``i`` at bits ``[8i+7:8i]`` of the 512-bit word.
Each word is written as soon as its 64th byte arrives, so the words of a
packet that fails later stay written.

A coverage pointer follows the words loaded in order, and the weights-valid
status is set only when good packets have covered the whole set.

.. list-table::
   :header-rows: 1

   * - event
     - coverage pointer
     - weights-valid
   * - core reset
     - 0
     - clear
   * - a weight word is written
     - unchanged
     - clear
   * - a weight packet closes good at address 0
     - ``length / 64``
     - set when the pointer reaches 143
   * - a weight packet closes good at the address equal to the pointer
     - ``pointer + length / 64``
     - set when the pointer reaches 143
   * - any other weight packet closes, or a weight packet fails (a packet
       with H0 = ``0x01`` is a weight packet from that byte on)
     - 0
     - unchanged

A host therefore loads the weights in ascending, contiguous packets that
start at word 0. Changing any part of a valid set means loading it again
from word 0. A core reset keeps the contents of the store.

Weight store map
~~~~~~~~~~~~~~~~

A layer with ``cout`` output channels packs ``tpw = 64 / cout`` terms into a
word. Weight ``w[t][c]`` of term ``t`` (numbered as in :doc:`specification`,
section Layers) and output channel ``c`` is byte ``(t mod tpw) cout + c`` of
word ``base + t / tpw``. Bytes left over in the last word of a layer are
ignored.

The requantization values take eight bytes a channel, eight channels a word.
Channel ``c`` of a layer sits at bytes ``8 (c mod 8)`` to ``8 (c mod 8) + 7``
of word ``requant base + c / 8``.

.. list-table::
   :header-rows: 1

   * - layer
     - ``cout``
     - ``terms``
     - weight words
     - weight base
     - requant words
     - requant base
   * - stem
     - 8
     - 9
     - 2
     - 0
     - 1
     - 124
   * - enc2
     - 16
     - 72
     - 18
     - 2
     - 2
     - 125
   * - enc3
     - 32
     - 144
     - 72
     - 20
     - 4
     - 127
   * - mid_dw
     - 32
     - 9
     - 5
     - 92
     - 4
     - 131
   * - mid_pw
     - 32
     - 32
     - 16
     - 97
     - 4
     - 135
   * - dec2
     - 16
     - 32
     - 8
     - 113
     - 2
     - 139
   * - dec1
     - 8
     - 16
     - 2
     - 121
     - 1
     - 141
   * - head
     - 4
     - 8
     - 1
     - 123
     - 1
     - 142

.. list-table:: requantization bytes of one channel
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 2
     - bias, signed 24 bits
   * - 3
     - ignored
   * - 4, 5
     - multiplier, unsigned 16 bits
   * - 6
     - shift in bits 4:0, bits 7:5 ignored
   * - 7
     - ignored

Words 143 to 255 of the store cannot be written by a packet. Words 224 to
255 hold the logit rows of the argmax.

Settings packets
~~~~~~~~~~~~~~~~

The address is 0 and the length is 72, the whole settings set. Each payload
byte is written into the shadow settings as it arrives. The settings-valid
status is cleared by each such write and set again when a settings packet
closes good with legal window fields: ``W`` a multiple of 16 from 16 to 512,
``H`` a multiple of 8 from 8 to 400, ``x0 + W <= 1024`` and
``y0 + H <= 512``. Illegal window fields make the packet fail. A core reset
loads the reset values below and sets settings-valid.

.. list-table:: settings set
   :header-rows: 1

   * - bytes
     - field
     - bits used
     - reset value
   * - 0, 1
     - ``x0``, first window pixel of a line
     - 9:0
     - 64
   * - 2, 3
     - ``y0``, first window line
     - 8:0
     - 0
   * - 4, 5
     - ``W``, window width
     - 9:0
     - 512
   * - 6, 7
     - ``H``, window height
     - 8:0
     - 400
   * - 8 to 11
     - blink threshold in pupil pixels
     - 17:0
     - 256
   * - 12, 13
     - minimum boundary points
     - 15:0
     - 12
   * - 14, 15
     - minimum boundary rows
     - 15:0
     - 3
   * - 16 to 19
     - pivot floor, FP32
     - 31:0
     - ``0x35800000`` (2\ :sup:`-20`)
   * - 20 to 43
     - gaze x coefficients ``c0`` to ``c5``, FP32, ``c0`` first
     - 31:0 each
     - ``c1 = 1.0``, others 0
   * - 44 to 67
     - gaze y coefficients ``c6`` to ``c11``, FP32, ``c6`` first
     - 31:0 each
     - ``c8 = 1.0``, others 0
   * - 68 to 71
     - reserved
     - none
     - 0

Bits above the bits used are ignored.

Frame context
~~~~~~~~~~~~~

Settings never change under a frame. At each accepted frame start the frame
takes a context: the shadow settings when settings-valid is set, and
otherwise the previous frame's context with the settings-stale flag. The
first frame after a core reset counts the reset values as the previous
context. The context also records the frame number and whether
weights-valid was set. Configuration that arrives later never reaches it.

Contexts are held in three slots, used in turn from slot 0 after a core
reset. A frame's slot is refilled at the start of the third frame after it,
and the solver reads the slot until the frame's result is complete. The
frame's fit must therefore end before that frame start, or its packet
carries the frame number, flags and fit settings of the later frame. This
is a requirement on the frame period. It is met when the third frame starts
at least 350,000 core cycles after the frame's last window pixel (see
`Throughput and latency`_), and, while the window size does not change, when
each frame has at least 16 lines with lines as long as `Window`_ requires
(:doc:`specification`, section Latency and frame period). A frame without a
window pixel counts from its frame end.

Gaze packets
------------

One packet of twelve words leaves for each accepted frame start, unless the
result is dropped (see `Back-pressure`_) or lost to a core reset. Packets leave
in frame order. ``gaze_tdata`` carries one word per transfer, word 0 first,
and ``gaze_tlast`` is high with word 11 only. While ``gaze_tvalid`` is high
and ``gaze_tready`` low, ``gaze_tdata`` and ``gaze_tlast`` hold their value
and ``gaze_tvalid`` stays high.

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
     - iris centre x, y (FP32, window pixels)
   * - 7, 8, 9
     - iris moments xx, xy, yy (FP32)
   * - 10
     - bits 31:24 dropped results, bits 23:16 glint overflow count (pixels,
       saturating at 255), bits 3:0 glint slots used
   * - 11
     - bits 31:18 boundary rows, bits 17:0 pupil pixel count

Bits not listed are 0. The frame number counts accepted frame starts from 0
after a core reset, modulo 2\ :sup:`16`.

.. list-table:: status bits
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - blink
     - the pupil pixel count is below the blink threshold
   * - 1
     - fit failed
     - the frame has no pupil centre: a fit check failed, or the frame
       was a blink, truncated or aborted
   * - 2
     - no glint
     - no glint slot was used
   * - 3
     - truncated
     - the frame was truncated
   * - 4
     - aborted
     - ``rst_pixel_n`` was asserted before the frame's window was complete
   * - 5
     - weights invalid
     - weights-valid was clear at the frame start
   * - 6
     - weights changed
     - a weight word was written while the frame was in progress in the
       network (:doc:`specification`, section Weights changed)
   * - 7
     - settings stale
     - settings-valid was clear at the frame start
   * - 8
     - results dropped
     - the dropped count in word 10 is not zero
   * - 9
     - glint overflow
     - a glint pixel found no free slot
   * - 10
     - input overflow
     - input words were lost since the first word of the previous packet
   * - 11
     - FP saturated
     - an FP32 result saturated
   * - 15:12
     - none
     - always 0

Packet contents
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - frame
     - status bits
     - words 1, 2
     - words 3, 4
     - words 5 to 9
     - word 10 bits 23:0, word 11
   * - fitted, with a glint
     - none of 0 to 4
     - gaze
     - pupil centre
     - iris
     - counts
   * - fitted, no glint
     - 2
     - 0
     - pupil centre
     - iris
     - counts
   * - fit check failed
     - 1
     - 0
     - 0
     - iris
     - counts
   * - blink
     - 0, 1
     - 0
     - 0
     - iris
     - counts
   * - truncated
     - 1, 3
     - 0
     - 0
     - 0
     - 0
   * - aborted
     - 1, 4
     - 0
     - 0
     - 0
     - 0

*Iris* words are the iris centre and moments, and they are 0 when the frame
has no iris pixel. *Counts* are the glint and boundary counts of words 10
and 11. In the frames that are not cut short, bits 2 and 9 follow the glint
slots. A truncated or aborted frame has bits 0, 2, 9 and 11 clear and all
its counts 0, because it hands zero sums to the solver. An aborted frame
never carries bit 3. Words 1 to 9 are computed, checked and bounded as
:doc:`specification`, section Fit, gives, and they are always finite.

Bits 5, 6, 7, 8 and 10 can be set on any frame. When bit 5 is set, the
frame ran with whatever the store held.

When bit 6 is set, words 1 to 9, word 11, bits 23:0 of word 10 and status
bits 0, 1, 2, 9 and 11 are not defined, because the frame may have run with
a mix of old and new weights. A frame's network work lasts at least ``50 W``
core cycles after its last window pixel, which is the deep work of its last
group at 32 lanes. Bit 6 is set when the frame was not cut short and the
last byte of a weight word entered the port after the frame's end and at
least 200 core cycles before that time. It is clear when no weight word
enters the port between 100 core cycles before the frame's start word and
the end of its packet. Either value is correct in the remaining cases.

Back-pressure
~~~~~~~~~~~~~

A packet is *offered* once its word 0 is on ``gaze_tdata`` with
``gaze_tvalid`` high. An offered packet is sent whole and in order, whatever
``gaze_tready`` does. One finished result can wait behind it. A newer
result replaces the waiting one, and the replaced result is counted as
dropped. This count goes out in word 10 and bit 8 of the next packet
offered, after which it restarts from 0.

The count saturates at 255. The packets received and the dropped counts
they carry therefore account for every accepted frame start, except for
drops after the last packet. A frame whose sums are ready while the solver
still fits an earlier frame waits for the solver and is not dropped. With
``gaze_tready`` high and the rules of `Window`_ and `Frame context`_ kept,
only a cut frame can be dropped, and every complete frame gets its packet.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - condition
   * - core cycles per window pixel
     - 16 at most
     - one word per ``clk_pixel`` cycle, with no input lost
   * - core cycles from a frame's last window pixel to its ``gaze_tlast``
     - 350,000 at most
     - ``gaze_tready`` held high and no earlier packet waiting

Resets
------

Each reset input is asserted asynchronously and released through a
two-stage synchronizer in its own domain. Both clocks must run while either
reset is low. ``clk_pixel`` may stop between frames while ``rst_pixel_n`` is
high. At power-up both resets must be low together until each clock has
given at least four rising edges, because the FIFO's reset handshake reads
flops of both domains and neither side holds a known value before its own
clock has run.

.. list-table:: minimum reset lengths
   :header-rows: 1

   * - input
     - low for at least
   * - ``rst_pixel_n``
     - 4 cycles of ``clk_pixel``
   * - ``rst_core_n``
     - 4 cycles of ``clk_core``

Either reset clears the input FIFO on both sides, and the side that was not
reset follows through a handshake. Words still in the FIFO are lost. At the
rated clocks these are the words of the last two ``clk_pixel`` cycles before
``rst_pixel_n`` falls. The table gives what each reset alone does as seen at
the ports. Edges are counted on ``clk_pixel`` from the reset input's rising
edge. An input that rises within the setup window of a flop can add one
edge.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - ``rst_pixel_n`` alone
     - ``rst_core_n`` alone
   * - pixel words while low
     - dropped
     - dropped
   * - first word accepted
     - every word from the third edge, and none before it
     - every word from the eighth edge. Words at earlier edges may be
       dropped.
   * - words after that
     - ignored until a frame start or a frame-end marker
     - ignored until a frame start or a frame-end marker
   * - frame in progress
     - abandoned, and its packet leaves with bit 4 set. A frame whose
       window is already complete ends and finishes as usual. With no
       frame open, no packet is sent. A frame that a short window line has
       truncated, and whose packet has not left, carries bit 3 or bit 4,
       never both. The order is free.
     - lost with no packet
   * - frames in their tail, waiting results
     - finish and leave as usual
     - lost with no packet
   * - configuration packet in progress
     - fails like any cut packet
     - cut, and cleared with the rest of the core
   * - settings, settings-valid
     - kept as they stand
     - reset values, settings-valid set
   * - weights-valid, coverage pointer
     - kept as they stand, except that a cut weight packet sets the pointer
       to 0
     - weights-valid clear, pointer 0, store contents kept
   * - frame number, dropped count, input overflow bit
     - kept
     - cleared
   * - gaze port
     - unaffected
     - ``gaze_tvalid`` low from the assertion until the next packet after
       release, and a packet in flight is cut without ``gaze_tlast``

Words dropped during a reset do not set bit 10. The transmitter's input must
be reset with ``rst_core_n`` so that a packet cut by it is discarded.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - A weight word arrives after frame N's end while frame N's tail
       still reads the weight store.
     - The write is made, and frame N's packet carries bit 6 when the
       write is acknowledged while frame N is still in progress in the
       network (see `Packet contents`_). Frames that start before the load
       closes good carry bit 5.
   * - A settings packet arrives while frame N's tail or fit runs.
     - Frame N keeps its context. The new settings reach the first frame
       that starts after the packet closes good.
   * - The input FIFO is full.
     - The word is dropped, and bit 10 is set in the next packet offered.
       The frame that lost words has undefined results, and a lost marker
       acts as if it had not been sent. At 62.5 MHz with the line rule of
       `Window`_ the FIFO is not expected to fill.
   * - The network cannot keep up with a short line period.
     - The stem feed overruns (:doc:`specification`, section Stem feed).
       The frame's results are not defined, and bit 10 is set in the next
       packet offered. The engine continues with the next frame.
   * - A frame's sums are ready while the solver works on an earlier frame.
     - The sums wait until the solver is idle, and the next frame's labels
       wait behind them. Both frames get their packets.
   * - ``rst_pixel_n`` falls within two ``clk_pixel`` cycles after a
       frame's last window pixel entered the port.
     - The order is free. The frame finishes as complete, or the pixel is
       lost in the FIFO and the frame is aborted with bit 4.
   * - Frames start faster than the rule of `Frame context`_ allows.
     - A packet can carry a later frame's number, flags and fit settings.
       Beyond that the outcome is not defined, and packets can be missing.
   * - A frame is cut while the network still works on the frames before
       it.
     - The cut frame's columns are dropped from the stem feed, behind those
       of the earlier frames, and its packet follows theirs. Later frames
       are not affected.
   * - A result finishes while one packet is offered and another result
       waits.
     - The newer result replaces the waiting one, and the dropped count
       rises by one.
   * - A result finishes within a cycle of the transfer of the offered
       packet's last word while another result waits.
     - The order is free. Either the waiting result is offered next and
       the new one waits, or the new one replaces it and the dropped count
       rises by one.
   * - A frame start arrives before the previous frame's end.
     - The previous frame ends there, truncated if it was not complete.
       The new frame starts with this word.
   * - A settings packet is cut by a frame start.
     - The packet fails. If a payload byte had arrived, the new frame takes
       the previous frame's context and bit 7, and later frames do the same
       until a settings packet closes good.
   * - A weight packet is cut by a frame start.
     - The packet fails and the words already written stay. If a word had
       been written, weights-valid is clear and the new frame carries
       bit 5.
   * - Configuration arrives after a reset before any frame-end marker or
       frame start.
     - Ignored, and nothing is written.
   * - A weight packet fails after earlier packets closed good.
     - The pointer returns to 0 and the words that the failing packet
       wrote stay written. Weights-valid is clear once any word has been
       written, and only a new load from word 0 sets it again.
   * - A frame-end marker or a reserved tag arrives inside a packet.
     - The packet fails. After a marker, configuration can follow.
   * - ``rst_pixel_n`` during a configuration packet.
     - The packet fails, and the rest of it is ignored until a frame-end
       marker or frame start.
   * - ``rst_core_n`` during a configuration packet.
     - As any core reset. The store keeps the words already written.
   * - ``rst_pixel_n`` while a gaze packet is offered.
     - The packet is sent whole. The aborted frame's packet follows in
       frame order.
   * - ``rst_core_n`` while a gaze packet is offered.
     - The packet is cut at once. No later word of it is sent.
   * - Both resets overlap.
     - As ``rst_core_n``. An aborted frame's packet that leaves before
       ``rst_core_n`` is asserted is sent. The order of their releases is
       free, and every word from the eighth edge after the later release is
       accepted.
   * - A frame start reaches the engine while the last weight word of a
       load is still being written.
     - Weights-valid is set only once that word is written, so the frame
       carries bit 5 even if the load closes good. It can carry bit 6 as
       well. A frame whose start word enters the port at least 100 core
       cycles after the load's last payload byte carries bit 5 clear.

Test ports
----------

Every flop except the reset and CDC synchronizer stages is a scan flop.
Nine chains are stitched by the flow, each from ``scan_in[i]`` to
``scan_out[i]``. In the RTL, before stitching, ``scan_out`` is held at 0.
After stitching, ``scan_out[i]`` is the last flop of chain ``i`` gated by
``scan_enable``, so it stays 0 whenever ``scan_enable`` is low.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
   * - 0 to 7
     - ``clk_core``
   * - 8
     - ``clk_pixel``

In ``shift``, both resets are held high.
``test_mode`` only holds the clock gates open and bypasses nothing else.
No chain ends on a synchronizer's first stage.
