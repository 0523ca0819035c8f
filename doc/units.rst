Unit interfaces
===============

The top level ``eye_tracker`` connects the units below. Every signal is
synchronous to ``clk_core`` unless stated. ``reset`` is each domain's
synchronized reset, active high, and every flop except the synchronizer
stages resets synchronously from it. A *pulse* is high for one cycle.
``test_enable`` (``scan_enable`` or ``test_mode``) goes to the test enable of
every ``clock_gate`` in a unit. A ``clock_gate`` is open while its domain is
in reset, so that the reset reaches every gated flop.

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
     - 16 words of 14 bits and an output register, Gray pointers, reset
       handshake
   * - frame parser
     - ``frame_parser``
     - ``clk_core``
     - frame and line tracking, window crop, configuration routing
   * - configuration decoder
     - ``config_decoder``
     - ``clk_core``
     - packet parsing, checksum, weight-word assembly, weights-valid
   * - settings
     - ``settings_regs``
     - ``clk_core``
     - shadow settings, settings-valid and three frame contexts
   * - CNN engine
     - ``cnn_engine``
     - ``clk_core``
     - raw store, stem feed, sequencer, lanes, requantization, row stores,
       weight store
   * - statistics
     - ``stats_unit``
     - ``clk_core``
     - argmax, label row buffer, boundary unit, pupil sums, iris moments,
       glint slots
   * - fit
     - ``fit_solver``
     - ``clk_core``
     - microcoded FP32 solver and gaze polynomial
   * - output
     - ``gaze_packet``
     - ``clk_core``
     - result buffer and AXI4-Stream master

Pixel capture and FIFO
----------------------

``pixel_capture`` (``clk_pixel``) registers the port signals and presents a
14-bit word ``{frame_start, frame_end, line_start, line_end, data[9:0]}``
with ``word_valid``. Either reset empties the FIFO. After a core reset the
write side drops words until it sees the read side leave its hold, two to
three pixel cycles after the core reset ends.

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``read_valid``, ``read_word``, ``read_pop``
     - head word of the FIFO. ``read_pop`` removes it
   * - ``overflow_event``
     - pulse: the write side dropped one or more words because the FIFO was
       full. Drops close together give one pulse
   * - ``pixel_reset_event``
     - pulse: the pixel side was reset. It can also follow a core reset, and
       the parser then has no frame to abandon

Frame parser
------------

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``config_valid``, ``config_word[9:0]``
     - a configuration word (tag and byte)
   * - ``config_cut``
     - pulse on every frame-start word, frame-end word and pixel reset. It
       fails any packet in progress
   * - ``frame_start_event``
     - pulse: a frame start was accepted. ``settings_regs`` fills the next
       context slot in this cycle, and ``current_*`` show it from the next
   * - ``window_valid``, ``window_pixel``, ``window_x``, ``window_y``
     - a window pixel with its window coordinates, in raster order, at most
       one a cycle
   * - ``frame_begin``, ``frame_tag``, ``frame_width``, ``frame_height``
     - pulse before the frame's first window pixel, with its context slot
       and window size
   * - ``frame_cut``, ``frame_cut_aborted``
     - pulse: the frame in progress was truncated, or aborted by
       ``rst_pixel_n`` (``frame_cut_aborted`` high). No further window pixel
       of it follows. A pixel reset gives no pulse when no frame is open or
       the window is complete

The parser holds a frame-start word for three extra cycles while the old
frame is cut, the context slot is filled and the new frame is announced.

Configuration decoder
---------------------

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``weight_write_request``, ``weight_write_address``,
       ``weight_write_data``
     - a complete 512-bit weight word, held until ``weight_write_ack``
   * - ``weight_write_ack``
     - pulse from ``cnn_engine``: the word was written (within 64 cycles)
   * - ``weights_valid``
     - the weights-valid status. It clears when a word is complete, and it
       reads clear while a write request is pending, so a load is valid
       only once its last word is in the store
   * - ``settings_write``, ``settings_index``, ``settings_byte``
     - a settings payload byte at byte offset ``settings_index``
   * - ``settings_close_good``
     - pulse: a settings packet closed good. ``settings_regs`` checks the
       window fields and sets settings-valid

Settings
--------

``settings_regs`` keeps the shadow set (the used bits only), settings-valid
and three context slots. ``current_*`` are the window and slot of the frame
started last. ``current_tag`` resets to 2, so the first frame takes slot 0.
``fit_*`` are the fields of slot ``fit_tag``, decoded without a register:
window size, blink threshold, minimum points and rows, pivot floor, the
twelve coefficients (``c0`` at bits 31:0), the frame number and the
weights-invalid and settings-stale flags.

Network
-------

``cnn_engine`` owns all twelve macros. It writes configuration words into the
weight store and serves the argmax's reads of the logit rows.

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``logit_row_valid``
     - pulse: logit row ``logit_row_index`` of frame ``logit_row_tag`` is
       complete in logit slot ``index mod 2``. ``logit_row_last`` marks the
       frame's last row, and width, height and the weights-changed flag go
       with it
   * - ``logit_row_consumed``
     - pulse from the argmax: it no longer needs the oldest logit row it
       holds, and the head may overwrite that slot. Every announced row gets
       exactly one pulse, in order, including the last two rows of a frame
       and the row the argmax holds when a cut arrives
   * - ``logit_cut_valid``
     - pulse: the frame ``logit_cut_tag`` was cut, and no further row of it
       comes. The aborted and weights-changed flags go with it. A row and a
       cut in the same cycle are taken row first
   * - ``logit_read_request``, ``logit_read_address[4:0]``
     - argmax read of logit word ``224 + address``
   * - ``logit_read_grant``
     - the request is taken in this cycle
   * - ``logit_read_data_valid``, ``logit_read_data``
     - the word, one cycle after the grant
   * - ``overrun_event``
     - pulse: the stem feed lost four columns, which padding replaces later

The argmax queues up to four row and cut events, and an assertion checks
that the queue never overflows.

Statistics
----------

``stats_unit`` holds the argmax, the label rows, the boundary unit and the
accumulators. After a frame's last label, or after a cut, it raises
``sums_valid`` and holds it and every sum stable until ``sums_taken``. The
next frame's first label waits for ``sums_taken``.

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``sums_tag``
     - the frame's context slot
   * - ``sums_flags``
     - ``{glint overflow, weights changed, aborted, truncated}``. A cut
       frame sets exactly one of aborted and truncated
   * - ``pupil_sums``
     - the fifteen 56-bit sums in the order ``S00, S10, S01, S20, S11, S02,
       S30, S21, S12, S03, S40, S31, S22, S13, S04``, ``S00`` at bits 55:0
   * - ``glint_used``
     - one bit per slot, set when the slot is used
   * - ``glint_count``, ``glint_sum_x``, ``glint_sum_y``
     - slot 0 in the low bits, 18 bits a slot for counts and 27 bits a slot
       for sums

Fit and packet
--------------

``fit_solver`` takes the sums when it is idle and ``sums_valid`` is high, and
pulses ``sums_taken`` once it has copied them. It reads its frame's context
through ``fit_tag`` until ``result_valid``, a pulse with twelve words (word 0
at bits 31:0). Word 10 bits 31:24 are zero there. ``gaze_packet`` puts its
count of replaced results into them, sets the
input-overflow status bit when ``input_overflow_event`` (a FIFO overflow or a
stem overrun) pulsed since the previous packet was loaded, and holds
``gaze_tvalid`` low while the synchronized core reset is high.
