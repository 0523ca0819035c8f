Runs
====

One row for each flow run that decided something. WNS and TNS are setup
slack at the slow corner in ns, hold is the worst hold slack at the fast
corner in ns, overflow is global-route overflow, DRC is the detailed
router's violation count, and area is standard-cell area in um\ :sup:`2`
without the macros. A dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - synthesis at 16, 24 and 32 lanes
     - :doc:`sizing`
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 19,943 / 22,647 / 24,748
   * - first placement, 16 lanes, ``flank``, trial outline
     - :doc:`place_trial`
     - global placement
     - -0.289
     - -223.2
     - -0.008
     - \-
     - \-
     - 24,066
   * - placement after the SRAM interface fixes, frozen outline
     - :doc:`place`
     - global placement
     - -0.114
     - -8.3
     - -0.017
     - \-
     - \-
     - 23,753
   * - ``flank`` at ``1f48890``, placement repaired and legalized
     - :doc:`arrangements`
     - placement
     - -0.075
     - -2.24
     - -0.016
     - \-
     - \-
     - 21,905 (global placement)
   * - ``east`` at ``1f48890``, placement repaired and legalized
     - :doc:`arrangements`
     - placement
     - -0.023
     - -0.23
     - -0.014
     - \-
     - \-
     - 21,897 (global placement)
   * - ``flank`` at ``1f48890``, first tree, global route before its repair
     - :doc:`arrangements`
     - global route
     - -0.050
     - -5.08
     - -0.103 (after the tree)
     - 0
     - \-
     - \-
   * - ``east`` at ``1f48890``, first tree, global route before its repair
     - :doc:`arrangements`
     - global route
     - -0.064
     - -14.50
     - -0.110 (after the tree)
     - 0
     - \-
     - \-
   * - ``east`` at ``1f48890``, second tree (chains by clock leaf), global route without repair
     - :doc:`arrangements`
     - global route
     - -0.077
     - -8.84
     - -0.030
     - 0
     - \-
     - 23,477
   * - ``east`` at ``1f48890``, second tree, gaze pins moved, detailed route stopped unfinished
     - :doc:`route`
     - detailed route, iteration 1
     - \-
     - \-
     - \-
     - 0
     - 53,231 after iteration 0
     - \-
   * - ``east`` at ``1f48890``, third detailed route, fill, GDS and the whole sign-off run (flow of ``8263f78``)
     - :doc:`route`
     - sign-off on routed GDS
     - -0.033
     - -2.18
     - -0.029 (SS), -0.014 (FF)
     - 0
     - 0 (router); 5 sign-off DRC markers
     - 23,145
   * - ``east``, second pass from a clean checkout (flow of ``c90afa7`` and ``fe83bba``), after the tree's repair
     - :doc:`pass2`
     - clock tree
     - -0.029
     - -1.52
     - +0.010 (placement parasitics, both corners)
     - \-
     - \-
     - \-
   * - ``east``, second pass, global route without repair and detailed route
     - :doc:`pass2`
     - GDS (final step's own extraction)
     - -0.084
     - -28.07
     - -0.022
     - 0
     - 0 (router)
     - \-
   * - ``east`` on the fixed 315.36 x 388.80 um outline (flow of ``5c05e0a``), global placement
     - :doc:`clock`
     - global placement
     - -0.090
     - -2.03
     - -0.014
     - \-
     - \-
     - \-
   * - ``clock_trial``: own clock plan on the second pass's placement, tree without repair (trial 4)
     - :doc:`clock`
     - clock tree
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``east`` on the fixed outline, own clock plan, after the tree's repair (flow of ``5c05e0a``)
     - :doc:`clock`
     - clock tree
     - -0.039
     - -0.36
     - +0.007 (placement parasitics, both corners)
     - \-
     - \-
     - \-
   * - weight-path fanout trees and slew margins on copies of the second pass's databases
     - :doc:`fanout`
     - placement and clock tree (trials)
     - -0.097
     - -1.66
     - \-
     - \-
     - \-
     - \-
   * - ``east`` on the fixed outline, own clock plan, global route without repair (flow of ``5c05e0a``)
     - :doc:`clock`
     - global route
     - -0.070
     - \-
     - -0.000 (global-route parasitics, both corners)
     - 0
     - \-
     - \-
   * - grid trials: the second pass's routed layout with its supply nets rebuilt, sign-off ``ir`` alone
     - :doc:`ir`
     - sign-off ``ir`` (signal routing of the second pass kept)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``grt_debug``: the second pass's tree, global route with repair and ``grt_pre.tcl``
     - :doc:`grt_repair`
     - global route
     - -0.050
     - -2.07
     - +0.001
     - 0
     - \-
     - \-
   * - ``east2``: the same tree again from its snapshot with the SDC after the balance, global route with repair
     - :doc:`clock`
     - global route
     - -0.060
     - -0.43 (repair's log)
     - +0.009 (global-route parasitics, both corners)
     - 0
     - \-
     - \-
   * - ``east`` rebuilt from the floorplan with the committed flow (grid of ``afc92ad``, tree stage of ``09b1a8f``)
     - :doc:`clock`
     - clock tree
     - -0.021
     - -0.14
     - +0.006 (placement parasitics, both corners)
     - \-
     - \-
     - \-
   * - ``east_eco1`` and ``east_eco2``: functional ECO stage on the second pass's routed layout, to incremental global route
     - :doc:`eco`
     - global route (incremental)
     - -0.092 / -0.080
     - \-
     - -0.011 (both)
     - 0
     - \-
     - \-
   * - ``east`` rebuilt with the committed flow, global route with repair (flow of ``09b1a8f``)
     - :doc:`clock`
     - global route
     - -0.039
     - -0.33 (repair's log)
     - +0.007 (global-route parasitics, both corners)
     - 0
     - \-
     - \-
   * - ``east`` rebuilt with the committed flow, detailed route at 10 threads, fill, final step and GDS (flow of ``afb4faf``, final step renames clashing nets)
     - :doc:`pass3`
     - GDS
     - -0.018 (final step, one extraction)
     - -0.22
     - -0.011 (final step, one extraction)
     - 0
     - 0 (router)
     - \-
   * - ``east_base``: timing ECO stage on the routed third pass with the sign-off run's parasitics (flow of ``45ab1eb`` with repairs estimated from placement), cut off in the detailed route by the machine's replacement
     - :doc:`eco_timing`
     - repair (the stage's estimate), detailed route not finished
     - +0.0001 (estimate)
     - 0.0
     - +0.005 (estimate)
     - \-
     - \-
     - \-
   * - ``east`` rebuilt from the RTL on a new machine at the pinned counts (flow of ``a201de0``), to the tree and ``make clock_report``: the same figures as the tree of :doc:`clock` (skew 50.2 ps and mean insertion 504.5 ps at SS, 3,722 hold buffers), so the rebuild repeats exactly so far
     - :doc:`clock`
     - clock tree
     - -0.021 (tree's repair)
     - \-
     - +0.006 (tree's repair)
     - \-
     - \-
     - \-
   * - ``east`` rebuilt again on a replaced machine (flow of ``b3e93da``): the same figures as the third pass up to the global route, then the detailed route one iteration at a time, workers of 5 gcells in the first three iterations, jemalloc, 14 threads (1 h 30 min, 44.8 GB), fill, final step and GDS; two earlier tries of the route ran out of memory (glibc) or stalled (two arenas)
     - :doc:`pass4`
     - GDS
     - -0.0133 (final step, one extraction)
     - -0.161
     - -0.0081 (final step, one extraction)
     - 0
     - 0 (router)
     - \-
   * - ``east_base``: timing ECO stage on the fourth pass with the sign-off run's parasitics (flow of ``e114152``); its incremental detailed route stopped on DRT-1231 and ran out of memory, so the stage now routes the whole layout again from its guides (not yet run)
     - :doc:`pass4`
     - repair (the stage's estimate), detailed route failed
     - +0.0028 (estimate)
     - 0.0
     - +0.005 (estimate)
     - \-
     - \-
     - \-
   * - ``east``, fourth pass: sign-off ``ir`` alone on the routed layout, VSS 1.90%, VDD 1.36% (limit 3%), both pass
     - :doc:`pass4`
     - GDS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``east``, fourth pass: ``make final_checks`` on the routed layout with the sign-off run's extraction: four-state reset, scan flush of nine chains, SLVT share 0%, floorplan check, clock report (register skew 69.9 ps at SS extracted, SRAM clocks -28.1 to +46.4 ps from the mean) all run, the first four pass
     - :doc:`pass4`
     - GDS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``east_base``: the timing ECO stage with the whole-layout route in its own session (flow of ``22bbb4d``): the route in the repair's session ran out of memory in its second iteration (49.0 GB resident)
     - :doc:`pass4`
     - detailed route failed
     - +0.0028 (estimate)
     - 0.0
     - +0.005 (estimate)
     - \-
     - 69,576 after iteration 0
     - \-
   * - ``east_base``: the same with 8 ps of setup and 10 ps of hold margin and the route in a session of its own (flow of ``6e46095``): the router's session found no global routes (FLW-0130), since a useful-skew buffer's new net had no guides
     - :doc:`pass4`
     - repair (the stage's estimate), route not started
     - +0.0077 (estimate)
     - 0.0
     - +0.010 (estimate)
     - \-
     - \-
     - \-
   * - ``east_base``, the base revision: the timing ECO stage with the incremental global route started ahead of every edit (flow of ``9ef6330``), the whole layout routed again from its guides (1 h 22 min, 45.2 GB peak), fill, final step and GDS
     - :doc:`base`
     - GDS
     - +0.0033 (final step, one extraction)
     - 0.0
     - -0.0043 (final step, one extraction)
     - \-
     - 0 (router)
     - \-
   * - ``east_base``: ``make clock_report`` and ``make eco_readiness`` with the whole sign-off run's extraction: register skew 68.4 ps at SS, SRAM clocks -28.3 to +45.0 ps from the mean, port registers within 15.7 ps; rounding steps at 565.7 and 585.0 ps of setup slack, room around both ECO regions (readiness passes)
     - :doc:`base`
     - GDS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``east_eco1`` and ``east_eco2``: the functional ECO stages on ``east_base`` up to the incremental global route (60 and 182 cells added, none moved)
     - :doc:`base`
     - global route
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
   * - ``east_base``, the base revision: the whole ``signoff run`` (1 h 35 min at ``-j 12``), SIGNOFF FAIL: DRC, LVS, equivalence, gate-level runs, setup, slew, IR drop, power and goals pass; hold -2.6 ps at one FF endpoint, clock slew at TT 70.9 ps on 13 pins, and the record of the first pass's figures fail; ``make final_checks`` passes
     - :doc:`base`
     - sign-off
     - +0.0033
     - 0.0
     - -0.0026
     - \-
     - 0
     - 23,182
   * - ``east_trial``: the timing ECO stage with sinks grouped by gated clock and copied leaf buffers (flow of ``d0d38f9``), on the fourth pass up to the global route
     - :doc:`base`
     - global route
     - +0.0077 (estimate)
     - 0.0
     - +0.010 (estimate)
     - 0
     - \-
     - \-
   * - ``east_base``, second build: the timing ECO stage with the changed clock nets estimated from placement and 20 ps of hold margin at their registers (flow of ``5f3291c``), on the fourth pass up to the global route; global-route estimate setup -24.6 ps, hold +5.5 ps, clock slew 62.6 ps
     - :doc:`base`
     - global route
     - +0.0010 (estimate)
     - 0.0
     - +0.010 (estimate)
     - 0
     - \-
     - \-
   * - ``east_base``, second build, routed (0 violations in 1 h 30 min) and judged by the whole ``signoff run`` (1 h 21 min at ``-j 12``, ``--record``): every item passes; the run ends SIGNOFF FAIL only on six ``signoff/pending`` rows that no longer fail, which are removed; ``make final_checks`` passes
     - :doc:`base`
     - sign-off
     - +0.0037
     - 0.0
     - +0.0046
     - \-
     - 0
     - 23,206
   * - ``east_eco1`` on the base's second build: detailed route (0 violations, 1 h 25 min), fill, final step and GDS; sign-off not run
     - :doc:`base`
     - GDS
     - -0.0008 (final step)
     - -0.0008
     - +0.0029 (final step)
     - \-
     - 0
     - \-
   * - ``east_base``, second build, whole ``signoff run --release`` with the emptied ``signoff/pending`` (1 h 21 min at ``-j 12``, at ``6e0d635``): SIGNOFF PASS, 29 checks passed, 5 not applicable
     - :doc:`base`
     - sign-off
     - +0.0037
     - 0.0
     - +0.0046
     - \-
     - 0
     - 23,206
   * - ``east_eco1`` after the swap stage (2 SLVT cells), whole ``signoff run`` of ``signoff/eye_tracker_eco1.toml`` at ``-j 6`` (2 h 3 min): SIGNOFF FAIL on ``equiv`` and ``gatesim`` (two base nets reused by value in the functional ECO stage), ``rtl`` (cause not yet read) and ``record``
     - :doc:`eco`
     - sign-off
     - +0.0038
     - 0.0
     - +0.0044
     - \-
     - 0
     - 23,210
   * - ``east_eco2``, detailed route (0 violations, 1 h 20 min), final step, swap stage (1 SLVT, 4 RVT cells) and GDS; sign-off not run
     - :doc:`eco`
     - GDS
     - +0.0055 (swap stage)
     - 0.0
     - +0.0009 (swap stage)
     - \-
     - 0
     - \-
   * - ``east_eco1`` and ``east_eco2``: the functional ECO stages with proved reuse on the second build (97 and 190 cells added, none moved; 1 and 2 value matches refuted)
     - :doc:`eco`
     - global route
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
   * - ``east_eco1`` built again from that stage: detailed route (0 violations, 1 h 36 min), fill, final step, swap stage (1 SLVT, 3 RVT cells) and GDS; whole sign-off run at ``-j 6`` cut off at the session's end after 17 checks passed, ``equiv`` and ``gatesim`` among them
     - :doc:`eco`
     - sign-off, unfinished
     - +0.0057 (swap stage)
     - 0.0
     - +0.0031 (swap stage)
     - \-
     - 0
     - \-
   * - ``east`` and ``east_base`` rebuilt from the RTL on a replaced machine (at ``1395da7``, flow of ``5f3291c``): every figure of the fourth pass and of the second build's timing ECO stage repeats; detailed route 2 h 1 min; stopped at ``east_base/5_1_grt.odb`` before its route
     - :doc:`base`
     - global route of ``east_base``
     - -0.0133 (``east``, final step)
     - -0.161
     - -0.0081 (``east``, final step)
     - 0
     - 0 (router, ``east``)
     - \-
   * - ``east`` of the mended RTL and pin plan (at ``078858e``, flow of ``cd2a62e``): synthesis to GDS, every pin reached
     - :doc:`mend`
     - GDS of ``east``
     - -0.0313 (final step)
     - -1.110
     - -0.0094 (final step)
     - 0
     - 0 (router)
     - 38,786 (synthesis)
   * - threshold-voltage swap on a copy of that ``east`` as the base's last step (trial): 108 SLVT and 58 RVT swaps, stopped with nine hold endpoints left
     - :doc:`mend`
     - swap stage, stopped
     - within the 3 ps margin
     - \-
     - -0.0039
     - \-
     - \-
     - \-
   * - timing ECO stage on that ``east`` with sign-off's parasitics (``layout_slack``: setup -31.3 ps, hold -8.3 ps): stopped on GRT-0703 in its setup repair
     - :doc:`mend`
     - timing ECO stage, stopped
     - -0.0313 (sign-off ``slack``)
     - -1.11
     - -0.0083 (sign-off ``slack``)
     - \-
     - \-
     - \-
   * - the same stage with buffer removal left out of its setup repair (flow of ``f79e895``): 642 instances changed, 5 removed, 1,254 nets to route again
     - :doc:`mend`
     - ``east_base/5_1_grt.odb``
     - +0.0004 (placement estimate)
     - 0
     - +0.0100 (placement estimate)
     - \-
     - \-
     - \-
   * - ``east_base``: second detailed route (1 h 43 min, peak 44.1 GB), fill and final step
     - :doc:`mend`
     - final step
     - -0.0207 (final step)
     - -0.155
     - +0.0008 (final step)
     - \-
     - 0 (router)
     - \-
   * - ``east_base``: threshold-voltage swap stage (39 cells to SLVT, 0.02% SLVT), GDS (flow of ``998229e``)
     - :doc:`mend`
     - GDS of ``east_base``
     - +0.0038 (final step's extraction)
     - 0
     - +0.0008 (final step's extraction)
     - \-
     - 0 (router)
     - \-
   * - ``east_base``: whole ``signoff run`` at ``-j 10`` with ``--record`` (1 h 50 min), SIGNOFF PASS; IR drop VSS 1.905%, VDD 1.356% against 2%; ``make final_checks`` passes
     - :doc:`mend`
     - sign-off
     - +0.0038
     - 0
     - +0.0011
     - \-
     - 0 (``routing``)
     - 23,390.2
   * - ``east`` of ``a003365`` (flow of ``358a51d``): global placement, stopped there
     - :doc:`frames`
     - global placement
     - -0.1306 (placement estimate, skip read path of the fetch unit)
     - -9.593
     - -0.0144
     - \-
     - \-
     - \-
   * - ``east`` of ``af0fc02`` (flow of ``05bb784``): global placement
     - :doc:`frames`
     - global placement
     - -0.0296 (placement estimate)
     - -0.200
     - -0.0132
     - \-
     - \-
     - \-
   * - ``east`` of ``af0fc02``: tree stage with the new tree scripts (14 min at 14 threads, 4,230 hold buffers); register skew 63.5 ps at SS, SRAM clocks -25.8 to -2.9 ps from the register mean
     - :doc:`clock_skew`
     - clock tree
     - -0.0403 (placement parasitics)
     - -0.499
     - +0.0044
     - \-
     - \-
     - \-
   * - ``east`` of ``af0fc02``: global route and its repair (27 min, 587 hold buffers)
     - :doc:`frames`
     - global route
     - -0.0449 (global-route parasitics, ``u_stats/u_pupil/root_t2[27]``)
     - -0.408
     - +0.0100
     - 0
     - \-
     - \-
   * - ``east`` of ``6c54640`` (flow of ``05bb784``): global placement (30 min at 10 threads), then repair and legalization
     - :doc:`frames`
     - placement
     - -0.0182 (placement parasitics; -0.0435 before repair)
     - -0.104
     - -0.0148
     - \-
     - \-
     - \-
   * - ``east`` of ``6c54640``: tree stage (12 min at 10 threads, 4,152 hold buffers); register skew 42.3 ps at SS, SRAM clocks -20.1 to +17.8 ps from the register mean
     - :doc:`clock_skew`
     - clock tree
     - -0.0234 (placement parasitics)
     - -0.402
     - +0.0047
     - \-
     - \-
     - \-
   * - ``east`` of ``6c54640``: global route and its repair (19 min at 10 threads, 369 hold buffers)
     - :doc:`frames`
     - global route
     - -0.0275 (global-route parasitics, ``u_stats/u_pupil/root_t2[27]``)
     - -0.309
     - +0.0100
     - 0
     - \-
     - \-
   * - ``east`` of ``6c54640``: detailed route (0 violations after 8 iterations, 1 h 35 min, peak 44.2 GB), fill and final step; slews up to 453 ps in ``u_cnn/u_parameters``; register skew 67.3 ps at SS with sign-off's extraction
     - :doc:`frames`
     - final step
     - -0.0337 (final step's extraction)
     - -0.294
     - -0.0059
     - \-
     - 0
     - \-
   * - ``east_base`` of ``6c54640``: timing ECO stage on sign-off's extraction of ``east`` (10 min at 4 threads, 330 instances changed, 11 leaves delayed)
     - :doc:`frames`
     - global route
     - +0.0010 (placement estimate for changed nets)
     - 0
     - +0.0100
     - \-
     - \-
     - \-
   * - ``east_base`` of ``6c54640``: second detailed route (0 violations after 7 iterations, 1 h 41 min, peak 42.8 GB), final step, swap stage (16 cells to SLVT) and GDS; register skew 66.7 ps at SS with the final step's extraction
     - :doc:`frames`
     - GDS
     - +0.0038 (final step's extraction; -0.0303 before the swaps)
     - 0
     - +0.0050
     - \-
     - 0
     - \-
   * - ``east`` of ``a2e9904`` (flow of ``7b1ef91``): global placement (31 min at 10 threads), then repair and legalization
     - :doc:`held_offer`
     - placement
     - -0.0021 (placement parasitics; -0.0182 before repair)
     - -0.007
     - -0.0143
     - \-
     - \-
     - \-
   * - ``east`` of ``a2e9904``: tree stage (14 min at 10 threads, 4,202 hold buffers, 17 leaf copies); register skew 65.2 ps at SS, SRAM clocks -23.5 to +9.7 ps from the register mean
     - :doc:`clock_skew`
     - clock tree
     - -0.0196 (placement parasitics)
     - -0.109
     - -0.0018
     - \-
     - \-
     - \-
   * - ``east`` of ``a2e9904``: global route and its repair (22 min at 10 threads, 382 hold buffers, 163,376 cells)
     - :doc:`held_offer`
     - global route
     - -0.0353 (global-route parasitics, ``u_stats/u_pupil/stage4_u4[35]``)
     - -0.145
     - +0.0100
     - 0
     - \-
     - \-
   * - ``east`` of ``a2e9904``: detailed route (0 violations after 8 iterations, 1 h 42 min, peak 42.2 GB), fill and final step; sign-off slack run (``--only slack``) on its extraction; register skew 67.6 ps at SS with that extraction
     - :doc:`held_offer`
     - final step
     - -0.0188 (sign-off ``slack``, 20 of 50,823 endpoints; -0.0188 at the final step)
     - -0.170 (final step)
     - -0.0070 (sign-off, FF; -0.0087 at SS)
     - \-
     - 0
     - \-
   * - ``east_base`` of ``a2e9904``: timing ECO stage on sign-off's extraction of ``east`` (14 min at 4 threads, 340 instances changed, 1 register moved off a leaf copy, 8 leaves delayed, 6 early leaves lifted, 195 hold buffers)
     - :doc:`held_offer`
     - global route
     - -0.0027 (placement estimate for changed nets)
     - -0.003
     - +0.0100
     - \-
     - \-
     - \-
   * - ``east_base`` of ``a2e9904``: second detailed route (0 violations after 7 iterations, 1 h 48 min, peak 44.2 GB), fill and final step; swap stage and GDS not finished at the time of this row
     - :doc:`held_offer`
     - final step
     - -0.0225 (final step's extraction, before the swaps)
     - -0.137
     - +0.0030
     - \-
     - 0
     - \-
   * - ``east_base`` of ``a2e9904``: swap stage (12 cells to SLVT)
     - :doc:`held_offer`
     - swap stage
     - +0.0030 (final step's extraction)
     - 0
     - +0.0030
     - \-
     - 0
     - \-
   * - ``east`` and ``east_base`` of ``a2e9904`` built a second time with the same flow and thread counts (5 h 1 min to GDS); every stage figure equals the first build's; ``east_base`` holds 178,307 instances besides filler and decap cells
     - :doc:`held_offer`
     - swap stage
     - +0.0030 (final step's extraction)
     - 0
     - +0.0030
     - \-
     - 0
     - \-
