Unit interfaces
===============

The top level ``eye_tracker`` connects the units below. Every signal is
synchronous to ``clk_core`` unless stated. ``reset`` is each domain's
synchronized reset, active high. A *pulse* is high for one cycle.
``test_enable`` (``scan_enable`` or ``test_mode``) goes to the test enable of
every ``clock_gate`` in a unit.

Pixel capture and FIFO
----------------------

``pixel_capture`` (``clk_pixel``) registers the port signals and presents a
14-bit word ``{frame_start, frame_end, line_start, line_end, data[9:0]}``
with ``word_valid``. ``async_fifo`` holds 16 such words.

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``read_valid``, ``read_word``, ``read_pop``
     - head word of the FIFO; ``read_pop`` removes it
   * - ``overflow_event``
     - pulse: the write side dropped one or more words because the FIFO was
       full
   * - ``pixel_reset_event``
     - pulse: the pixel side was reset; the core abandons its frame

Frame parser
------------

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``config_valid``, ``config_word[9:0]``
     - a configuration word (tag and byte)
   * - ``config_cut``
     - pulse: a marker or reset cut any packet in progress
   * - ``frame_start_event``
     - pulse: a frame start was accepted; ``settings_regs`` fills the next
       context slot in this cycle, and ``current_*`` show it from the next
   * - ``window_valid``, ``window_pixel``, ``window_x``, ``window_y``
     - a window pixel with its window coordinates, in raster order, at most
       one a cycle
   * - ``frame_begin``, ``frame_tag``, ``frame_width``, ``frame_height``
     - pulse before the frame's first window pixel, with its context slot
       and window size
   * - ``frame_cut``, ``frame_cut_aborted``
     - pulse: the frame in progress was truncated, or aborted by
       ``rst_pixel_n`` (``frame_cut_aborted`` high); no further window pixel
       of it follows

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
     - the weights-valid status
   * - ``settings_write``, ``settings_index``, ``settings_byte``
     - a settings payload byte at byte offset ``settings_index``
   * - ``settings_close_good``
     - pulse: a settings packet closed good; ``settings_regs`` checks the
       window fields and sets settings-valid

Settings
--------

``settings_regs`` keeps the shadow set, settings-valid and three context
slots. ``current_*`` are the window and slot of the frame started last.
``fit_*`` are the fields of slot ``fit_tag``: window size, blink threshold,
minimum points and rows, pivot floor, the twelve coefficients (``c0`` at bits
31:0), the frame number and the weights-invalid and settings-stale flags.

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
       complete in logit slot ``index mod 2``; ``logit_row_last`` marks the
       frame's last row; width, height and the weights-changed flag go with
       it
   * - ``logit_row_consumed``
     - pulse from the argmax: it no longer needs the oldest logit row it
       holds; the head may then overwrite that slot
   * - ``logit_cut_valid``
     - pulse: the frame ``logit_cut_tag`` was cut; no further row of it
       comes; the flags go with it
   * - ``logit_read_request``, ``logit_read_address[4:0]``
     - argmax read of logit word ``224 + address``
   * - ``logit_read_grant``
     - the request is taken in this cycle
   * - ``logit_read_data_valid``, ``logit_read_data``
     - the word, one cycle after the grant
   * - ``overrun_event``
     - pulse: the stem feed could not keep up and input was lost

Statistics
----------

``stats_unit`` holds the argmax, the label rows, the boundary unit and the
accumulators. After a frame's last label, or after a cut, it raises
``sums_valid`` for one cycle and keeps every sum stable until the next
frame's first label. ``sums_flags`` is ``{glint overflow, weights changed,
aborted, truncated}``. ``pupil_sums`` holds the fifteen 56-bit sums in the
order ``S00, S10, S01, S20, S11, S02, S30, S21, S12, S03, S40, S31, S22,
S13, S04``, ``S00`` at bits 55:0. Glint fields hold slot 0 in their low
bits: counts 18 bits, sums 27 bits a slot.

Fit and packet
--------------

``fit_solver`` takes the sums on ``sums_valid`` (``sums_taken`` pulses once
it has copied them), reads its frame's context through ``fit_tag`` and
delivers twelve words on ``result_valid`` (word 0 at bits 31:0), except for
the dropped count, which ``gaze_packet`` fills in. ``gaze_packet`` also sets
the input-overflow status bit when ``input_overflow_event`` pulsed since the
previous packet.
