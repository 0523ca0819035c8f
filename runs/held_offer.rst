A cut in the cycle of a take, and a frame of one group behind a wide frame
==========================================================================

Two faults of ``6c54640`` lost frames on legal input. Both are mended in
``a2e9904``, which is the frozen RTL from then on.

Causes
------

A cut sets the stem feed's column count to the columns that it keeps. The
sequencer's ``feed_keep`` is the reserved columns less those that a stem
pass takes in the same cycle, and ``stem_feed`` subtracted the taken
columns a second time (``count <= keep_columns - taken``). A cut that met
a take of 4 of 12 columns left a count of 4 for 8 columns, and a cut that
met a take of the last 4 columns wrapped the 6-bit count to 60. The count
then no longer matched the queue, so the next frame's groups overwrote
kept columns or found no room. The cut has to land in the one cycle of a
take, which depends on the deep work in flight, so it was met only about
once in 40 to 100 cuts at the top level.

The statistics unit offered a frame's sums for one cycle, and the solver
took and dropped sums offered while it still fitted the frame before. A
frame of one group (8 lines) finishes its network work within the
1,856 cycles of the fit of a wide frame ahead of it, so a complete 16 x 8
frame right behind a 512 x 16 or 256 x 16 frame lost its packet, and the
wide frame's packet carried a dropped count of 1.

Changes
-------

* ``stem_feed``: a cut sets the count to ``keep_columns``.
* ``stats_unit``: the offer stays until ``sums_taken``.
* ``fit_solver``: sums are accepted only when the solver is idle, and it
  no longer drops or counts. The intake assertion now checks that the held
  offer stays until the copy and is not seen again in the intake.
* ``gaze_packet``: word 10 bits 31:24 count only the results that it
  replaces under back-pressure.

The interface (Back-pressure, Where requests meet), the specification
(Frame hand-over, Solver timing) and the unit notes were changed with it.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - RTL of ``6c54640``
     - RTL of ``a2e9904``
   * - ``make unit`` (``tests/unit/stem_feed``, 16 and 32 lanes)
     - 10 of 17 and 18 of 25 cases fail, first ``cut at 12 columns, pass
       takes 2, keep 10``: ``column_count 8, expected 10``
     - 17 of 17 and 25 of 25 pass
   * - ``+test=blanking`` (section ``group_after_wide``)
     - ``no packet for frame 31, which is complete``, BENCH FAIL with 31 of
       34 packets
     - BENCH PASS, 34 of 34 packets, the longest latency 57,662 cycles
   * - the fit unit bench, sums offered to a busy solver
     - fails on the old intake assertion at the first held offer
     - PASS, the held sums taken 56 cycles after the result before them
   * - the statistics unit bench
     - ``frame 0: sums_valid fell before sums_taken``
     - 9 of 9 cases pass

The bench's failing case of the stem feed applies
``tests/unit/stem_feed/cases/stem_feed_double_take.patch`` to a copy of the
mended file, so it keeps failing after the mend (``make unit`` runs both).
With the mend every cut frame of ``truncate`` (36 of 36) and frame 28 of
``blanking`` also get their packets, where the solver had dropped some of
them before. The bench accepts either for a cut frame.

Not checked
-----------

The top-level bench does not aim a cut at the cycle of a take, since that
cycle depends on the deep work in flight. Only the unit bench shows that
the count is right in that cycle. The unit bench never overfills the feed,
so the padding after an overrun is not covered there.

Layout
------

The layout ``east`` of ``a2e9904`` was built from the RTL with the flow of
``7b1ef91`` (``make -f flow/flow.mk synth``, ``place``, ``place_repair``,
``cts_from_placed``, ``grt_from_cts`` at 10 threads). Synthesis gives
23,365 um\ :sup:`2` of cells at the floorplan, 24 um\ :sup:`2` less than
``6c54640``, so the floorplan check now passes at 46.49%. The stages read:

.. list-table:: SS setup and worst hold, the flow's own parasitics
   :header-rows: 1

   * - stage
     - setup
     - hold
     - notes
   * - placement, after repair
     - -2.1 ps
     - -14.3 ps
     - -18.2 ps before the repair
   * - tree stage
     - -19.6 ps
     - -1.8 ps
     - 4,202 hold buffers, register skew 65.2 ps
       (:doc:`clock_skew`, section Tree stage of a2e9904)
   * - global route
     - -35.3 ps
     - +10.0 ps
     - no overflow (17.4% of the capacity used), 382 hold buffers
   * - detailed route and final step
     - -18.8 ps
     - -17.3 ps
     - 0 violations after 8 iterations, 1 h 42 min, peak 42.2 GB; the
       final step reads one extraction for every corner
   * - sign-off ``slack`` on the routed layout
     - -18.8 ps
     - -8.7 ps at SS, -7.0 ps at FF
     - 20 setup endpoints and 13 hold endpoints at FF miss

``make clock_report`` on the routed ``east`` with the sign-off run's
extraction read 67.6 ps of register skew at SS (min 478.2, mean 502.4, max
545.8 ps) and 62.3 ps at FF. The latest register was
``u_cnn/u_parameters/deep_entry[0][259]`` at 545.8 ps, 12.9 ps after the
next, still 123 um from its leaf copy. The SRAM clocks lay -20.9 ps
(``u_l3b``) to -5.4 ps (``u_raw``) from the register mean, and the port
registers within 24.6 ps at SS and 34.8 ps at FF.

The timing ECO stage's leaf pattern left the tree stage's copies out, so
its first run on this layout moved no register. With the copies included
(``flow/eco_timing.tcl``) it reads 1,702 register leaves in place of
1,685 and moves ``deep_entry[0][259]`` to ``clk_leaf_copy_12_net``, 4.5 um
away.

The timing ECO stage then ran on the sign-off run's extraction
(``make -f flow/flow.mk eco_stage_grt ET_VARIANT=east_base``, 4 threads,
14 min):

.. code-block:: text

   eco_timing: 1 clock sinks moved to a nearer leaf of their clock
   eco_skew: 8 leaves delayed
   eco_skew: 24041 registers of clk_core on 1690 nets, clock 515.1 to 574.6 ps, floor 519.6 ps
   eco_skew: 6 of 6 early leaves later; clk_core clock now 521.5 to 574.6 ps (new wires estimated)
   eco_timing: 38 data and scan inputs of registers on changed clock nets, 20 under 20 ps repaired
   eco_timing: 340 instances added, resized or moved, 0 removed, 677 nets rerouted

The clock span there is in late arrivals with the 5% derate, and its latest
figure is the moved register's arrival before its new wire was estimated.
Six of the eight leaves that the useful skew delayed and all six early
leaves were leaves of ``u_cnn/u_weight/gated_clk``, whose registers were
the earliest of the routed tree. The repair inserted 195 hold buffers and
left setup at -2.7 ps (one endpoint) and hold at +10.0 ps with the new
wires estimated from placement.

The second detailed route of ``east_base`` ended with 0 violations after 7
iterations (1 h 48 min, peak 44.2 GB). Its final step reads setup -22.5 ps
(TNS -136.8 ps) and hold +3.0 ps with one extraction read for every corner,
before the threshold-voltage swap stage. The swap stage moved 12 cells to
SLVT (0.007% of the cells) and left setup and hold at +3.0 ps with TNS 0:

.. code-block:: text

   eco_vt_swap: setup round 1, 11 endpoints under 3.0 ps, 10 cells to SLVT
   eco_vt_swap: after the swaps (12 cells)
   worst slack max 3.0
   worst slack min 3.0

GDS was then written. ``make clock_report`` on ``east_base`` with the final
step's extraction read as SS and FF parasitics:

.. code-block:: text

   corner   group           min     mean      max     skew
   slow     registers     483.6    502.9    532.9     49.3
   fast     registers     283.5    306.4    335.8     52.3

The SRAM clocks lie -22.0 to -5.6 ps from the register mean at SS, and the
port registers within 24.2 ps (SS) and 36.3 ps (FF). The whole sign-off run
has not read this layout.

Second build
------------

The build folder of the layout above was lost between sessions, and both
layouts were built again from the same RTL (``a2e9904``) and flow
(``4c5da97``) at ``d5ec616``, with the same commands and thread counts:
``synth``, ``place``, ``place_repair``, ``cts_from_placed`` and
``grt_from_cts`` at 10 threads, ``route_from_grt`` at 14,
``finish_from_route`` at 10, the sign-off ``slack`` check at ``-j 8``, then
``eco_stage_grt``, ``route_from_grt``, ``finish_from_route``,
``eco_vt_swap`` and ``gds_from_final`` for ``east_base`` at the flow's
default of 4 threads (06:27 to 11:28, 5 h 1 min in all). Every figure
read on the way equals the first build's:

.. list-table::
   :header-rows: 1

   * - stage
     - figures of the second build
   * - global placement (35 min)
     - setup -18.2 ps, hold -14.3 ps before repair
   * - tree stage (16 min)
     - 4,202 hold buffers, setup -19.6 ps, hold -1.8 ps
   * - global route (23 min)
     - 382 hold buffers
   * - detailed route of ``east``
     - 0 violations after 8 iterations; the first two took 28 and 37 min;
       peak 43.7 GB
   * - sign-off ``slack`` on ``east``
     - setup -18.8 ps at SS (20 of 50,823 endpoints), hold -8.7 ps at SS and
       -7.0 ps at FF (13 endpoints), the same worst paths
   * - ``east``, its ``6_final.odb``
     - 465,285 instances, 287,314 of them filler and decap cells, so
       177,971 others
   * - timing ECO stage (9 min)
     - the same ``eco_timing`` and ``eco_skew`` lines as above: 1 register
       moved, 8 leaves delayed, 6 early leaves lifted, 340 instances
       changed, 677 nets rerouted
   * - second detailed route of ``east_base``
     - 0 violations after 7 iterations, 1 h 30 min, peak 44.2 GB
   * - final step and swap stage
     - setup -22.5 ps (TNS -136.8 ps) and hold +3.0 ps before the swaps;
       12 cells to SLVT (0.007%), then setup and hold +3.0 ps, TNS 0
   * - ``east_base``, its ``6_final.odb``
     - 465,599 instances, 287,292 of them filler and decap cells, so
       178,307 others (taps and the twelve macros included)

The instance counts were read in ``openroad`` from ``6_final.odb``, with
every instance whose master name starts with ``FILLER`` or ``DECAP``
counted apart. The whole sign-off run has not read the second build
either.

A part of the sign-off run read the second build's ``east_base``
(``signoff run signoff/eye_tracker.toml -D variant=east_base -j 10 --only
slack,clocks,electrical,ir --out build/signoff/base_partial``, verdict
SIGNOFF FAIL, not a sign-off). Its ``slack`` check passed 42 of
42 items with the sign-off extraction:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - ``func`` SS
     - +3.0 ps
     - +16.1 ps
   * - ``func`` TT
     - +209.5 ps
     - +13.6 ps
   * - ``func`` FF
     - +300.9 ps
     - +7.0 ps

``electrical`` passed 13 of 13 items, and ``ir`` passed both rails with
the static drop at VSS 1.9047% (13.3 mV at ``u_l3b``) and VDD 1.3557%
(9.49 mV at ``u_skipb_clock_buffer``), under the 2% bar. The run took
40 min (11:33 to 12:11). ``clocks`` failed 2 of 16 items:

.. code-block:: text

   fail slew/func/TT: 62.789 ps (at most 60), u_stats/u_argmax/fill_position[0][190]$_SDFFCE_PN0P_/CLK; 6 of 24311 pins over
   fail slew/shift/TT: 62.789 ps (at most 60), u_stats/u_argmax/fill_position[0][190]$_SDFFCE_PN0P_/CLK; 6 of 24311 pins over

The worst pin hangs on the leaf ``clknet_2_3_0_u_stats/u_argmax/fill_clk``
of the gated fill clock: its driver ``clkbuf_2_3_0_u_stats/u_argmax/fill_clk``
(``BUFx8``) and the tree stage's dummy load ``clkload422`` stand at about
(200, 78) um, while its 24 registers lie between x = 212 and 228 um and
y = 88 and 97 um, so the worst sink is some 30 um of wire from the driver.
The five other pins over the bar were not read. The limit is the
specification's clock slew at TT (60 ps); the first build was never judged
on it, and the base of ``078858e`` read 54.4 ps. The miss is not mended
yet.

``make clock_final ET_VARIANT=east_base ET_VT_TWINS=1`` with that run's
extraction (``FINAL_SPEF_DIR=build/signoff/base_partial/parasitics``) reads
the same figures as with the final step's extraction: register skew 49.3 ps
at SS (min 483.6, mean 502.9, max 532.9 ps) and 52.3 ps at FF, SRAM clocks
-22.0 ps (``u_l3b``) to -5.6 ps (``u_raw``) from the register mean, and port
registers within 24.2 ps at SS and 36.3 ps at FF. ``make xcheck_final
scan_flush_final vt_final check_final ET_VARIANT=east_base ET_VT_TWINS=1``
passed: no unknown sample after reset in either run, nine chains flushed
(3,002 or 3,003 flops on ``clk_core``, 252 on ``clk_pixel``; 3,949 bits, 0
wrong), SLVT share 0.01%, and the floorplan check with 0 violations on the
final layout (17 gaze pins on the notch's south edge and 18 on its west
edge, ``clk_pixel`` 1.92 um from the pixel pins on the west edge).
