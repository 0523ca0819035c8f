Design review
=============

Before any design work, the architecture plan was reviewed by readers who
had no part in it and were given only the requirements and the plan. Each
finding was shown with a concrete failing case, and the plan was changed as
the table says. The last column names the test or run that covers the case,
not its result. Results stand in the run records and the sign-off reports.
The testbench runs are named as in ``+test=NAME``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - enc3 row ``c+1`` reads enc2 rows ``2c+1`` to ``2c+3``, but dec2 row
       ``2c+1`` was written in place over enc2 row ``2c+1``, so every L3
       row after the first read a wrong top row. The L3 store had the same
       fault.
     - serious
     - dec2 row ``2c`` is written in place, dec2 row ``2c+1`` into the
       slot that enc2 row ``2c-1`` left, and mid row ``c`` over enc3 row
       ``c-2`` behind the depthwise window. Row lifetimes are tabled for
       all four pools.
     - slot assertion of ``model/schedule.py`` at ``LANES`` 16 and 24
       (tables in :doc:`schedule`), SVA assertions in the sequencer
   * - R2
     - The head at L1 gave one label per 2 x 2 pixels where a label per
       pixel is required, and the two-pixel distance of ECO 1 shrank to one
       label.
     - serious
     - The argmax upsamples the four head logits x2 bilinearly and takes
       the argmax per window pixel. Its two logit rows sit in free words of
       the weight store, and no MACs are added.
     - run ``labels``
   * - R3
     - With plain 8-bit pixels into a signed multiply, a glint at 1020
       became 255, read as -1, darker than the pupil.
     - serious
     - The stem input is ``(pixel >> 2) - 128`` with padding -128. Other
       layers pad with 0.
     - run ``labels`` (a glint near 1020)
   * - R4
     - At 16 lanes, with enc2 row ``2c+2`` run ahead of the deep work,
       dec1 row ``4c`` ended near cycle 54,700, after its ring slot is
       reused at 51,200.
     - minor
     - The sequencer's order and priority are fixed, and the 16-lane
       margin is stated with pass overheads.
     - as R1
   * - R5
     - ``rst_pixel_n`` alone in mid-frame cleared the FIFO write pointer.
       The core saw write 0 against read 5, read eleven stale words and
       could start a false frame, while the pixel side saw the FIFO full.
     - serious
     - Either reset clears both FIFO sides through a handshake, and
       neither side leaves reset until the other reports that it has
       cleared.
     - run ``reset_pixel``, FIFO unit tests with the FIFO empty, half full
       and full and a word in the first cycle after release
   * - R6
     - After power-up with random flop values, ``rst_core_n`` reset the
       accumulators' clock-gate enable to 0. The gate closed, the flops
       behind it kept their values, and the first frame's sums were wrong.
     - serious
     - The ``clock_gate`` wrapper opens in reset, a minimum reset length is
       stated, and the accumulators also clear before the first label of
       each frame (see S2).
     - run ``reset_core``, sign-off gate-level runs from random and all-ones
       starts
   * - R7
     - With one line of vertical blanking, frame N+1's window and
       calibration became active while frame N's tail and fit still ran. A
       weight load cut short by a frame start left a mixed store that was
       still trusted.
     - serious
     - A frame context is copied at the frame start and travels with the
       frame to its packet. Any weight write clears weights-valid, and only
       a load whose closing checks sets it (see also S3).
     - run ``blanking``
   * - R8
     - A partial blink left a pupil one row high above the blink threshold.
       Its normal matrix has rank 3 of 5, and a NaN or far-off centre went
       out unflagged. Two rows give a line pair with ``4ac - b^2 = 0``.
     - serious
     - The fit fails with no centre below the minimum boundary points or
       rows, below the pivot floor, when ``4ac - b^2`` is not positive or
       when the centre is outside the window. A status bit reports no glint.
       FP32 results saturate and are never NaN or infinite.
     - run ``blink``
   * - R9
     - A 396-line window ended with a partial 4-row group whose deep layers
       waited for a row that never came. No packet left, and the sums
       spoiled the next frame. An early frame end or a frame start without
       a frame end did the same.
     - serious
     - The window height is a multiple of 8 lines. A frame that ends early
       is flagged truncated. The padding first planned for it was replaced
       (see S1).
     - run ``truncate``
   * - R10
     - ``rst_core_n`` in mid-packet dropped ``gaze_tvalid`` without
       ``gaze_tlast``, and a newer result under long back-pressure had no
       rule.
     - minor
     - A started packet is sent whole, one finished result can wait, a
       newer one replaces it and the header counts the drop. The
       transmitter's input is reset with ``rst_core_n``.
     - runs ``backpressure`` and ``reset_core``
   * - R11
     - The west arm, about 140 x 140 um, could not hold the L1, L2, L3 and
       skip macros with channels. Plain columns left 6.6 um, and about 3,038
       signal pins had to run south through at most 2,550 tracks. SRAM
       inputs need about 50 ps of hold at every corner, around five buffers
       an input.
     - serious
     - The three 64x256 macros stand in the south arm beside the array, and
       the 16.72 um macros pair up in the west arm. Buses may cross macros
       on M5 to M7. A packing drawing with channel widths and track counts
       comes before the outline. SRAM clocks are scheduled early, and the
       hold-buffer count is tracked.
     - packing drawing in :doc:`floorplan`, global-route comparison of the
       two macro arrangements with the SRAM input hold-buffer counts in
       ``runs/arrangements.rst``
   * - R12
     - ``cells = 100000`` lets synthesis reach 150,000 cells, three times
       the required size.
     - serious, not adopted
     - No change. The count is an estimate until trial synthesis, and
       synthesis settings alone move it by half, so the ceiling is twice the
       estimate. The size is corrected at the first synthesis, ``LANES`` is
       set to come nearest 50,000 cells, and the outline joins the limits as
       a die-area goal at RTL freeze.
     - cell count of the first synthesis
   * - R13
     - ECO 2 built on the ECO 1 database would ship the glint filter in the
       B stepping whether or not it is approved.
     - serious
     - Each ECO starts from the routed base database.
     - ECO scripts, which are not built yet
   * - R14
     - The 512-bit broadcast, a 64:1 byte select (about 180 ps of AO22
       trees) and the 8x8 multiply in one cycle came to about 1,090 ps.
     - minor
     - Each lane registers its selected weight byte and its activation
       before the multiply.
     - lane pipeline, placed timing

Second review
-------------

A later review of the plan found the cases below. Each held for the plan as
written, and the plan was changed as shown.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Padding out a truncated frame ran the missing rows through the
       network, about 1.6 million cycles at 24 lanes for 300 missing
       lines. That overran the next frame and the latency limit.
     - serious
     - The truncated frame's remaining work and sums are discarded. Its
       packet is flagged truncated with no fit, and the next frame starts
       clean.
     - run ``truncate``
   * - S2
     - The accumulators cleared at the incoming frame start while the
       previous frame was still being labelled, which happens when the next
       frame starts two lines later.
     - serious
     - The accumulators clear just before the first label of the next
       frame.
     - run ``blanking``
   * - S3
     - A later good packet marked a corrupt or partial weight set as valid.
     - serious
     - A coverage pointer sets weights-valid only after ascending,
       contiguous packets that all closed good have covered the whole set.
     - run ``config``
   * - S4
     - ECO 1 needs the glint labels of row ``y`` when row ``y+1`` passes,
       and the base design did not keep them.
     - serious
     - The whole two-bit label row is kept and feeds the iris and glint
       accumulators. The boundary unit holds a five-pixel window of it.
     - structure of the statistics unit. ECO 1 itself is not built yet.
   * - S5
     - Whether configuration was accepted between a reset and the first
       frame was not defined.
     - minor
     - After a reset, every word is ignored until a frame end or a frame
       start. The readout sends a frame-end marker before its first
       configuration.
     - run ``config``
   * - S6
     - A settings packet that failed left a mixed calibration, which a
       later frame used.
     - serious
     - A settings-valid status is cleared by every settings write and set
       only by a complete set that checks. Frames started without it keep
       the previous context and report settings stale.
     - run ``config``

Review of the packed stem ring and the deep list
------------------------------------------------

The stem ring, the deep list and the handling of cuts and changes of width
changed after the first layout (``a003365``). That part of the plan was
reviewed again, by a reader given only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - 512 x 16, then 208 x 8 (or 16 x 8), then 512 x 16, all at the line
       rule: row ``n - 6 - s`` of the third frame's first row falls into the
       first frame's last group, live for about 31,000 more core cycles, so
       the stem feed overruns on legal input.
     - serious
     - The lag rule applies only while every frame in the deep list has the
       stem's width (``6c54640``).
     - run ``blanking``, section of a short frame between two wide ones
   * - T2
     - The capacity argument in Sequencer order took fewer than one unit
       every 640 core cycles. Within a line the stem writes a unit every
       256, and a frame cut after its line 1 brings one every
       ``576 + 1024/W``. Worst counts are 64, 64, 76 and 81 units against
       64, 96, 128 and 160 free.
     - minor
     - The argument now gives those counts and says that a cut frame's
       rows keep their units until the rows before them are let go. No
       unit is spare at the first release.
     - run ``blanking``, section with a frame cut after its line 1
   * - T3
     - A ready stem pass already holds 5 of the feed's 32 columns, so it
       may wait 448 core cycles at 16 lanes (384 at 32), not 512.
     - minor
     - Specification, Schedule model, gives 448 and 384.
     - \-
   * - T4
     - After a change from W = 512 to 16, ``s`` stays near 70 rows for the
       rest of that width, so lines shorter than the rule overrun the feed
       only after about 70 rows of lag.
     - minor
     - No change. It needs input outside the line rule, where results are
       not defined. The ring's units still hold the stem back, so no live
       row is written over, and the feed overruns once the ring is full.
     - \-
   * - T5
     - Ten one-word frames during a wide frame's last group need eleven
       deep-list entries and overflow the argmax's event queue. The plan
       gave no outcome, and the frame-period rule had no start for a frame
       without a window pixel.
     - minor
     - The case breaks the frame-period rule. Interface, Where requests
       meet, now says that the outcome is then not defined, the rule counts
       such a frame from its frame end, and Sequencer order bounds the list
       at six entries within the rule.
     - \-
   * - T6
     - After a cut whose last announced logit row is in slot 0, "at most
       one logit row held" and "slot 0 free" differ while the argmax still
       holds that row.
     - minor
     - No change. The argmax lets the row go when it takes the cut, which
       follows the frame's last announced row, and the next frame's first
       head row comes only after that frame's first group.
     - run ``truncate``
   * - T7
     - Tables and the frame-period factor gave 24 lanes, which the plan no
       longer allows, and nothing for 32. Frames of ``1.25 W`` lines were
       used where 16 lanes need ``1.25 W + 4``.
     - minor
     - Specification, Latency and frame period, gives the 16-lane factor
       (2.7) and says that the model has not been run at 32 lanes. The
       24-lane model figures stay as the model's.
     - \-
   * - T8
     - ``rst_pixel_n`` falls one ``clk_pixel`` cycle after a frame's last
       window pixel entered the port. The window says the frame is
       complete, but the pixel is still in the FIFO and is lost.
     - minor
     - Interface, Where requests meet: either outcome is correct within two
       ``clk_pixel`` cycles.
     - \-

The review also showed, while its first case was built, that a complete
16 x 8 frame right behind a 512 x 16 frame reached the solver while the
solver still fitted the wider frame, and was dropped. The statistics unit
now holds the offer until the solver is idle (``runs/frames.rst``).
