Base revision ``east_base``
===========================

The base revision is the timing ECO stage (``make -f flow/flow.mk
eco_from_final``, ``flow/eco_timing.tcl``) on the routed fourth pass
(``east/6_final.odb`` of :doc:`pass4`, flow of ``b3e93da``), with the
parasitics of sign-off's ``slack`` check on that layout
(``build/signoff/layout_slack/parasitics``). It ran at ``9ef6330`` on this
machine (15 cores, 47 GB, no swap), from 01:16 to 02:50 on 2026-12-23:
the repair at 4 threads, the detailed route at 14 threads with jemalloc.
Two earlier tries of the same day stopped (:doc:`pass4`, Timing ECO stage):
the first ran out of memory in the router's second iteration in the
repair's session, the second found no global routes in the router's
session.

Timing ECO stage
----------------

The stage's own figures, at SS for setup and FF for hold, with the
sign-off extraction for the nets it did not touch and placement estimates
for those it did:

.. code-block:: text

   eco_timing: before repair                                    setup -13.3 ps  hold  -4.6 ps  TNS -161.3 ps
   eco_timing: after useful skew (44 sinks moved to a nearer leaf of their own clock, 1 emptied leaf
               buffer removed, 11 register leaves delayed by 13.7 to 16.5 ps)
                                                                setup  -0.9 ps  hold -22.2 ps  TNS   -1.7 ps
   eco_timing: after repair (slew: 5 buffers on 4 nets; setup: 1 buffer, 13 pin swaps, 1 clone;
               hold: 220 buffers on 432 endpoints)              setup  +7.7 ps  hold +10.0 ps  TNS    0
   eco_timing: 628 instances added, resized or moved, 1 removed, 1259 nets rerouted

The repair aimed at 8 ps of setup and 10 ps of hold margin, since the whole
layout is routed again afterwards. The 44 regrouped sinks lay 42.9 to
103.6 um from their leaf buffer and now lie 3.3 to 65.9 um from another leaf
of the same clock and clock gate copy: 14 ``u_config/weight_write_data``
and 13 ``u_cnn/u_parameters/deep_entry`` registers, whose clock pins
sign-off found over the 60 ps clock slew limit at TT on the fourth pass,
9 ``u_cnn/u_memories/row_address_q``, 3 ``u_cnn/u_weight/next_word``, 2
``u_packet/packet_words`` and 3 others.

Detailed route
--------------

``flow/route.tcl`` removed the wires of 161,676 nets and routed the
layout again from the stage's guides:

.. list-table::
   :header-rows: 1

   * - iteration
     - worker size (gcells)
     - violations after it
     - time
   * - 0
     - 5
     - 69,445
     - 1,411 s
   * - 1
     - 5
     - 7,011
     - 1,915 s
   * - 2
     - 5
     - 3,764
     - 837 s
   * - 3
     - 7
     - 120
     - 376 s
   * - 4 to 7
     - 7
     - 3, 1, 1, 0
     - 146 s

The route took 1 h 22 min with 0 violations left and no antenna repair,
1,216,248 um of wire and 1,812,733 vias; the stage as a whole took 1 h 33
min with a largest resident set of 45,191,356 kB (``/usr/bin/time``), the
router's. Fill, the final step and GDS followed. The final step's own
extraction, read for both corners, gives setup +3.3 ps, hold -4.3 ps and
TNS 0.

Whole sign-off run
------------------

``signoff run signoff/eye_tracker.toml -j 12 --out build/signoff/eye_tracker``
at ``a7f4da7`` (the layout of ``9ef6330``), 02:50 to 04:25, 1 h 35 min,
33.5 GB largest resident set (the tool's own process); the functional ECO
stages, the skew map and the ECO readiness report ran beside it:

.. code-block:: text

   SIGNOFF FAIL eye_tracker (not signed off): 25 passed; failed: slack, electrical, record; open: clocks;
     not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed     ran 258 rules; the deck ran on 250 of the die's 1248 windows
   PASS  lvs          7 of 7 items passed     0 shorts, 0 of 163032 nets open, 0 n-wells without a tap
   PASS  equiv, rtl, gatesim (24 of 24), bench (16 of 16), coverage, mutants, crossings, routing, macros
   PASS  ir           VSS 1.899% (13.3 mV at u_l3b), VDD 1.3609% (9.53 mV at u_skipb_clock_buffer)
   PASS  power        68.96 mW on test=workload, mode func, TT
   PASS  goals        die_area_um2 1.2261e+05 (122,000 to 122,612), gaze latency 54,785, 16 cycles per pixel
   FAIL  electrical   13 of 14: every slew and capacitance item passes (worst slew 289.0 ps at SS on
                      u_cnn/u_window/_11643_/B); only the pending row for slew fails, since nothing fails under it
   FAIL  slack        40 of 43: setup passes at every corner (+3.3 ps at SS); the pending row for setup
                      fails, since nothing fails under it;
           fail hold/func/FF: -0.002581 ns, u_cnn/u_parameters/deep_entry[0][59]$_DFFE_PP_/QN to
                deep_entry[0][104]$_DFFE_PP_/D; 1 of 49964 endpoints miss (hold/shift/FF the same)
   OPEN  clocks       14 of 16: skew and port-register spread pass;
           fail slew/func/TT: 70.866 ps (at most 60), u_cnn/u_parameters/deep_entry[0][149]$_DFFE_PP_/CLK;
                13 of 23889 pins over (slew/shift/TT the same)
   FAIL  record       hold_slack_ns, setup_slack_ns and wire_length_um differ from runs/signoff.csv, which
                      holds the first pass's figures

.. list-table:: by class, fourth pass (``east``, sign-off reading of :doc:`pass4`) against ``east_base``
   :header-rows: 1

   * - item
     - ``east``
     - ``east_base``
   * - setup, SS
     - -13.3 ps, 27 endpoints
     - +3.3 ps (TT +189.2, FF +261.2)
   * - hold, FF (SS, TT)
     - -4.6 ps, 43 endpoints
     - -2.6 ps, 1 endpoint (SS +14.5, TT +11.0)
   * - slew over 320 ps, SS / TT / FF
     - 59 / 26 / 24 pins, worst 388.1 ps
     - 0 / 0 / 0, worst 298.3 ps at FF
   * - clock slew at TT over 60 ps
     - 25 pins, worst 78.2 ps
     - 13 pins, worst 70.9 ps
   * - register skew at SS (clock report, extracted)
     - 69.9 ps
     - 68.4 ps
   * - DRC, LVS
     - not run
     - pass, pass
   * - static IR drop, VSS / VDD
     - 1.90% / 1.36%
     - 1.899% / 1.3609%

Both remaining misses come from the stage's regrouping of far clock sinks.
Thirteen ``u_cnn/u_parameters/deep_entry`` registers of the gate copy
``gated_clk`` lay 51 to 70 um from their leaf, because they sit among the
registers of the gate's other copy (``gated_clk_se_01``). The stage may
only move a sink to a leaf of its own copy, and the nearest such leaf was
still 29 to 50 um away: ten went to ``clknet_2_2_0`` of ``gated_clk``, a
BUFx8 that now drives 21 registers over a wide area, and three to
``clknet_2_0_0``. All 13 clock pins over 60 ps at TT (up to 70.9 ps) are
``deep_entry`` registers on these two nets, moved ones and ones that were
there before. One of the latter, ``deep_entry[0][104]``, is now clocked
75 ps after the launch of its shift path from ``deep_entry[0][59]``, so that
path misses hold by 2.6 ps at FF. The stage's hold repair estimated the
changed clock nets from placement and saw 10 ps of margin there. The
regrouping cut the clock slew misses from 25 to 13 pins, and put the rest on
overloaded buffers.

Against both, the stage now groups register leaves by the clock they carry
rather than by their root's name: leaves below any copy of a clock gate
whose enable, test enable and clock source are the same nets are
candidates for a far sink, a leaf takes sinks only up to 24
(``ET_ECO_LEAF_MAX_SINKS``), a sink moves only to within 40 um, and the
sinks that find no such leaf get a copy of their leaf's buffer, driven by
the same net and placed at their centre. Tried on the fourth pass up to the
global route (the stage of this change, ``east_trial``, 4 threads):

.. code-block:: text

   eco_timing: 1733 register leaves in 107 groups of the same gated clock
   eco_timing: 50 clock sinks moved to a nearer leaf of their clock
   eco_timing: 5 leaf buffers copied for sinks out of reach of every leaf of their clock
   eco_timing: after repair, new wires estimated from placement   setup +7.7 ps  hold +10.0 ps  TNS 0
   eco_timing: 648 instances added, resized or moved, 1 removed, 1297 nets rerouted

The ten ``deep_entry`` registers of ``clknet_2_2_0`` (among them
``deep_entry[0][104]`` and ``[0][149]``) now hang on one copied buffer 0.5
to 4.7 um away, the two far ones of ``clknet_2_3_0`` on another, four
``deep_entry`` registers went to leaves of a sibling gate copy 1.6 to 3.8 um
away, eight ``u_config/weight_write_address`` registers 68 to 104 um from
their leaves got two copies, and one ``u_settings`` register a fifth. A probe read both global-route databases (``east_base/5_1_grt.odb`` of the
committed base and ``east_trial/5_1_grt.odb``) in OpenROAD with
``estimate_parasitics -global_routing`` for every net, both corners
loaded, in the flow's ``func`` constraints (scan enable free):

.. list-table::
   :header-rows: 1

   * - figure (global-route estimate)
     - ``east_base``
     - ``east_trial``
   * - worst register clock slew, max over corners
     - 85.6 ps at ``deep_entry[0][104]``, 22 pins over 65 ps
     - 62.2 ps at ``u_cnn/u_memories/row_address_q[0][2]``, none over 65 ps
   * - ``deep_entry[0][104]``, ``[0][149]``, ``[0][263]``, ``[2][54]`` clock slew
     - 85.6, 85.5, 82.4, 76.6 ps
     - 19.4, 19.4, 13.0, 48.0 ps
   * - hold at ``deep_entry[0][104]/D``
     - +2.8 ps (sign-off then read -2.6)
     - +20.0 ps
   * - worst hold
     - +2.8 ps
     - -10.3 ps at ``row_address_q[0][2]/SI``, a scan input of a
       regrouped register (timed by sign-off in ``shift``)

Sign-off's clock slew at SS ran about 1.09 times that at TT on the fourth
pass, so 62.2 ps at SS would be about 57 ps at TT, under the 60 ps limit.
The regrouping now leaves a new hold risk on a scan input: the stage's
hold repair, with the changed nets estimated from placement, saw +10 ps
there. The next round should estimate the changed clock nets from their
global routes before the hold repair. The detailed route, GDS and
sign-off of this version were not run: the route and the final step take
about 1 h 35 min, which did not fit before the end of the session. The next
base is ``make -f flow/flow.mk eco_from_final`` at this version, then the
whole sign-off run with ``--record``.

Own checks
----------

``make -k final_checks ET_VARIANT=east_base`` with the whole run's
extraction: four-state reset (``XCHECK PASS``: no unknown on
``gaze_tvalid``, ``gaze_tlast`` or ``scan_out`` over 338 core edges), scan
flush (``SCAN FLUSH PASS``: nine chains of 2,950 to 2,951 flops on
``clk_core`` and 252 on ``clk_pixel``, 4,371 bits compared, 0 wrong),
SLVT share (``VT CHECK PASS``, 0.00% of 162,379 cells), the floorplan check
(0 violations) and the clock report (below) all ran and passed.

Clock report and skew map
-------------------------

``make clock_report`` on ``east_base/6_final.odb`` with the whole sign-off
run's extraction (``build/signoff/eye_tracker/parasitics``), written again
as ``runs/skew_map.png`` by ``make -f flow/flow.mk skew_map
ET_VARIANT=east_base`` (flow of ``9ef6330``, the map's drawing of
``scripts/skew_map.py`` as committed with this record):

.. code-block:: text

   clock clk_core, period 1000.0 ps, 23619 registers, 47 on port paths, port spread limit 50.0 ps
   corner   group           min     mean      max     skew   spread   over
   slow     registers     463.1    488.1    531.5     68.4
   slow     ports         475.9    490.4    503.8     27.9     15.7      0
   fast     registers     272.0    298.2    331.3     59.3
   fast     ports         279.2    304.8    315.0     35.9     19.0      0

The SRAM clock pins lie -28.3 (``u_l3a``) to +45.0 ps (``u_wgta``) from
the register mean at SS; eleven of the twelve are within 30 ps. Register skew
at SS is 68.4 ps against the 60 ps aimed at (69.9 ps on the fourth pass).
The map shows where: the latest registers sit in the south-centre of the
west arm below ``u_l3a`` and in the north rows of the east arm, and the
earliest in the west arm's middle.

.. image:: skew_map.png

ECO readiness
-------------

``make eco_readiness ET_VARIANT=east_base`` with the same extraction at SS
passes:

.. code-block:: text

   eco_readiness: fullest clock leaf 32 sinks
   eco_readiness: boundary free 2894.0 um2 of 6957.9 um2 within 10.0 um, twice the ECO's 84 cells need 23.6 um2
   eco_readiness: boundary worst setup slack 156.1 ps at u_stats/u_boundary/_402_/Y
   eco_readiness: boundary 387 clock leaves in the window, 387 with fewer than 32 sinks
   eco_readiness: rounding_0 free 236.0 um2 of 610.4 um2 within 10.0 um, twice the ECO's 40 cells need 8.3 um2
   eco_readiness: rounding_0 worst setup slack 565.7 ps at u_cnn/g_requant[0].u_requant/u_round/_43_/Y
   eco_readiness: rounding_1 free 199.6 um2 of 533.8 um2 within 10.0 um, twice the ECO's 40 cells need 8.3 um2
   eco_readiness: rounding_1 worst setup slack 585.0 ps at u_cnn/g_requant[1].u_requant/u_round/_34_/Y
   eco_readiness: pass

Both rounding steps keep far more than the 60 ps that ECO 2 needs.

Functional ECO stages on the base
---------------------------------

Both stages (:doc:`eco`) ran on ``east_base/6_final.odb`` up to the
incremental global route (``make -f flow/flow.mk eco_functional_stage``,
2 threads, while the sign-off run went on), each in about 3.5 minutes:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1
     - ECO 2
   * - cells added (limit 300), removed
     - 60, 17
     - 182, 6
   * - cells resized, moved
     - 0, 0
     - 0, 0
   * - nets routed again (global)
     - 117 of 118 touched
     - 268
   * - new registers and their clock leaves
     - none
     - ``sticky`` of each unit, 1.3 and 1.9 um from the leaf driver
   * - setup slack at the changed endpoints, global-route estimate
     - ``boundary_point`` 392.7 ps before, 236.6 ps after
     - ``rounded_q[0]`` of unit 0 and 1: 157.5 and 205.8 ps before, 533.0
       and 509.0 ps after; the new ``sticky``: 474.7 and 458.6 ps

Their detailed routes were not run: each routes the whole layout again in
about 1 h 22 min with a 45 GB peak, which does not fit beside the sign-off
run on this machine's 47 GB.

Second build: changed clock nets estimated (flow of ``5f3291c``)
----------------------------------------------------------------

The base revision ``east_base`` is now this second build. The first build
above (``a7f4da7``) is kept under ``/var/cache`` outside the repository
only as a reference; every figure below comes from the second. The timing
ECO stage ran on the same input (``east/6_final.odb`` of the fourth pass
and the same extraction), with the regrouping of ``d0d38f9`` and two
changes:

- The clock nets whose sinks the stage moves are left out of the
  extraction that it reads again before the repair
  (``scripts/spef_drop_nets.py`` writes copies without them), and each is
  estimated from placement on its own (``est::estimate_parasitic_net``).
  The first try of this build found that ``read_spef`` leaves a net that
  its file does not hold with no parasitics at all (all 46 changed nets
  unannotated), so the stage now stops when the annotation report lists a
  changed net's driver. Before the change the repair read these nets with
  their old pins, which hid a hold miss.
- The data and scan inputs of the registers on those nets get 20 ps of
  hold margin (``ET_ECO_MOVED_HOLD_MARGIN``) after the stage's general
  hold repair at 10 ps: ``rsz::repair_hold_pin`` on each input under
  20 ps. The placement estimate of these nets is the least certain: at
  ``u_cnn/u_memories/row_address_q[0][2]/SI``, clocked 64 ps after the
  register before it in its chain, the placement estimate read +10.0 ps
  where the global-route estimate read +0.1 ps.

The stage ran at 4 threads from 05:47 to 06:03 on 2026-12-23 (16 min 36 s,
6.9 GB largest resident set). Its own figures, setup at SS and hold at
FF:

.. code-block:: text

   eco_timing: before repair                                        setup -13.3 ps  hold  -4.6 ps  TNS -161.3 ps
   eco_timing: 1733 register leaves in 107 groups of the same gated clock
   eco_timing: 50 clock sinks moved, 5 leaf buffers copied, 1 emptied clock buffer removed
   eco_timing: after useful skew, new wires not yet estimated       setup  -0.9 ps  hold -44.1 ps  TNS   -1.7 ps
   eco_timing: 51 changed clock nets estimated from placement, every other net extracted
                                                                    setup  -4.2 ps  hold -50.9 ps  TNS  -10.5 ps
   eco_timing: after repair (slew: 5 buffers on 4 nets; setup: 1 buffer, 26 pin swaps, 1 clone, 1 resize;
               hold: 216 buffers at 10 ps, then 315 of 670 inputs on changed clock nets to 20 ps)
                                                                    setup  +1.0 ps  hold +10.0 ps  TNS    0
   eco_timing: 956 instances added, resized or moved, 2 removed, 1874 nets rerouted

With the changed nets estimated, setup before the repair read 3.3 ps worse
than with their old extraction, and the setup repair stopped at +1.0 ps
(``u_stats/u_pupil/root_t2[27]``), short of the 8 ps it aimed at. The same
global-route probe as above (``estimate_parasitics -global_routing`` for
every net, both corners, ``func`` constraints) on the stage's
``5_1_grt.odb``:

.. list-table::
   :header-rows: 1

   * - figure (global-route estimate)
     - first build
     - stage of ``d0d38f9`` (``east_trial``)
     - second build
   * - worst setup at SS
     - -23.4 ps (sign-off then read +3.3)
     - -23.4 ps
     - -24.6 ps at ``u_stats/u_pupil/root_t2[27]``
   * - worst hold
     - +2.8 ps (sign-off then read -2.6)
     - -10.3 ps at ``row_address_q[0][2]/SI``
     - +5.5 ps at ``u_stats/u_pupil/root_t4[29]/SI``; ``row_address_q[0][2]/SI`` at +10.0 ps or more (not among the 15 worst endpoints)
   * - worst register clock slew, max over corners
     - 85.6 ps
     - 62.2 ps
     - 62.6 ps at ``u_cnn/u_memories/row_address_q[0][3]``, none over 65 ps

The global-route estimate of setup is about 27 ps more pessimistic than
sign-off's extraction on this layout (first build: -23.4 against +3.3 ps),
so the second build was routed.

The detailed route (``make -f flow/flow.mk route_from_grt finish_from_route
gds_from_final ET_VARIANT=east_base``, 14 threads with jemalloc) removed
the wires of 161,360 nets and routed the layout again from the stage's
guides, from 06:08 to 07:38:

.. list-table::
   :header-rows: 1

   * - iteration
     - worker size (gcells)
     - violations after it
     - time
   * - 0
     - 5
     - 68,994
     - 1,565 s
   * - 1
     - 5
     - 6,978
     - 2,093 s
   * - 2
     - 5
     - 3,832
     - 959 s
   * - 3
     - 7
     - 131
     - 412 s
   * - 4, 5, 6
     - 7
     - 1, 1, 0
     - 83, 1, 16 s

No antenna repair was needed. The router's own peak was 43.1 GB, the chain's
largest resident set 45,235,424 kB (``/usr/bin/time``), as in the first
build. Fill, the final step and GDS followed (to 07:42). The final step's
extraction, read for both corners, gives setup +3.7 ps and hold +3.4 ps
(first build: +3.3 and -4.3 ps).

Whole sign-off run on the second build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/eye_tracker.toml -j 12 --record --out
build/signoff/eye_tracker`` at ``6d96925`` (the layout of flow
``5f3291c``), 07:42 to 09:03 on 2026-12-23, 1 h 21 min. Both functional
ECO stages (to 07:50) and the hand-off views (07:50 to 08:09) ran beside
it. The machine's used memory peaked at 45.1 GB at 08:56, when only the
sign-off run was left (its largest process 33.2 GB): nothing else fits
beside a whole run at ``-j 12`` on this machine.

.. code-block:: text

   PASS  lock, size, bench (16 of 16), structure, design, coverage, equiv, placement, lvs, crossings,
         power, grid, parasitics, electrical, corners, gatesim (24 of 24), mutants, drc, exceptions,
         constrained, sdc, ir, macros, rtl, routing, goals
   FAIL  slack        42 of 44 items passed
         fail pending/hold/func/FF: nothing fails under the pending row eye_tracker:slack:hold/func/FF: remove the row
         fail pending/hold/shift/FF: nothing fails under the pending row eye_tracker:slack:hold/shift/FF: remove the row
   FAIL  clocks       16 of 17 items passed
         fail pending/slew/*/TT: nothing fails under the pending row eye_tracker:clocks:slew/*/TT: remove the row
   FAIL  record       0 of 3 items passed
         fail pending/hold_slack_ns, pending/setup_slack_ns, pending/wire_length_um: nothing fails under the pending row
         note: 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL eye_tracker (not signed off): 26 passed; failed: slack, clocks, record;
         not applicable: frozen, antenna, rebuilt, levels, faults

Every item that the tool judged passed; the three checks failed only
because the six rows of ``signoff/pending`` no longer had anything under
them. The rows are removed with this record. No whole run has been made
with the emptied file, so the base revision has not been seen at SIGNOFF
PASS yet. ``runs/signoff.csv`` now holds this run's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - first build (``a7f4da7``)
     - second build
   * - setup at SS, TT, FF
     - +3.3, +189.2, +261.2 ps
     - +3.7 ps (``u_fit/operand_b[11]``), +195.7, +266.1 ps
   * - hold at SS, TT, FF
     - +14.5, +11.0, -2.6 ps
     - +16.7, +12.1, +4.6 ps (FF: ``scan_in[5]`` to
       ``u_config/assembly[179]``)
   * - register clock slew at TT (limit 60 ps)
     - 70.9 ps, 13 pins over
     - 45.0 ps at ``u_cnn/u_memories/row_address_q[0][3]``, none over
   * - port register spread at SS, TT, FF (limit 50 ps)
     - \-
     - 15.1, 16.9, 19.2 ps
   * - worst slew, capacitance (limits 320 ps, 23.04 fF)
     - 298.3 ps
     - 296.3 ps at FF (``u_cnn/u_window/_10243_/B``), 16.57 fF
   * - static IR drop, VSS and VDD (limit 3%)
     - 1.899%, 1.361%
     - 1.899%, 1.361%
   * - DRC
     - 0 (250 of 1,248 windows)
     - 0 (250 of 1,248 windows, the tool's sampling)
   * - power on the workload at TT
     - 68.96 mW
     - 68.97 mW (clock 11.4, macros 43.0 of it)
   * - wire length, cell area
     - \-
     - 1,216,624 um, 23,206 um2

Own checks, clock report, skew map and ECO readiness on the second build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the run, ``make -k final_checks ET_VARIANT=east_base`` with its
extraction (09:03 to 09:08): four-state reset (``XCHECK PASS``, 338 and
330 falling core edges), scan flush (``SCAN FLUSH PASS``: nine chains,
2,950 or 2,951 flops on ``clk_core`` and 252 on ``clk_pixel``, 4,371 bits
compared, 0 wrong), SLVT share (``VT CHECK PASS``, 0.00% of 162,705
cells), the floorplan check (0 violations, utilization 46.7% fill and
decap aside) and the clock report all ran and passed. The clock report:

.. code-block:: text

   clock clk_core, period 1000.0 ps, 23619 registers, 47 on port paths, port spread limit 50.0 ps
   corner   group           min     mean      max     skew   spread   over
   slow     registers     462.8    488.0    531.0     68.2
   slow     ports         475.4    490.2    503.1     27.8     15.1      0
   fast     registers     271.9    298.1    330.9     59.0
   fast     ports         278.9    304.5    314.3     35.4     19.2      0

The SRAM clock pins lie -27.5 (``u_l3a``) to +44.7 ps (``u_wgta``) from
the register mean at SS, and -23.4 to +34.1 ps at FF; eleven of twelve are
within 30 ps at SS. Register skew at SS stays at 68.2 ps against the 60 ps
aimed at: the stage moves sinks between leaves of one tree and does not
change the tree's levels. ``make -f flow/flow.mk skew_map
ET_VARIANT=east_base`` wrote ``runs/skew_map.png`` again from this
layout. ``make -f flow/flow.mk eco_readiness ET_VARIANT=east_base`` passes:
the rounding steps keep 567.2 and 584.0 ps of setup slack at SS (60 ps
needed), the boundary region 155.0 ps, with 2,885 um2 free within 10 um of
the boundary cells and 236.0 and 199.6 um2 of the rounding cells, and the
fullest clock leaf drives 32 sinks.

Functional ECO stages on the second build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both stages ran on ``east_base/6_final.odb`` of the second build up to
the incremental global route (2 threads, 07:42 to 07:50, beside the
sign-off run), with the same edits as on the first build: ECO 1 added 60
cells and removed 17, with 118 nets routed again and 0 moved or resized;
ECO 2 added 182 and removed 6 (268 nets, 0 moved), and joined the two new
``sticky`` registers to leaves 1.3 and 1.9 um away and to their scan
chains after ``product[46]`` and ``shift[3][3]``. The global-route
estimate of setup at the changed endpoints: ECO 1 ``boundary_point``
392.7 ps before, 232.7 ps after; ECO 2 157.5 ps before, 456.3 ps after at
the worst of its eight changed endpoints.

Whole sign-off run with the emptied pending file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/eye_tracker.toml -j 12 --release --out
build/signoff/eye_tracker`` at ``6e0d635`` on the same layout (the second
build, flow of ``5f3291c``), with ``signoff/pending`` holding no
``eye_tracker`` row, from 12:03 to 13:24 on 2026-12-23 (1 h 21 min), with
nothing else running (machine's used memory mostly 28 to 34 GB, largest
process 28.5 GB):

.. code-block:: text

   PASS  lock, size, structure, bench (16 of 16), design, placement, coverage, equiv, crossings, lvs,
         electrical (13), parasitics, corners (11), slack (42 of 42), power, gatesim (24 of 24), mutants,
         drc, exceptions, constrained (19), sdc (21), clocks (16 of 16), grid, ir, macros (19), routing,
         rtl, goals (4 of 4), record (17 of 17)
   N/A   frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eye_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars (``--release``: nothing may be open) were applied. The
figures equal the run before (setup +3.72 ps at SS, hold +4.62 ps at FF,
power 68.97 mW, wire length 1,216,624 um, cell area 23,206 um2), and the
``record`` check found them equal to ``runs/signoff.csv``. The ``not
applicable`` checks give their reasons: nothing is frozen in the base
configuration, the kit has no antenna rules, no view is listed as
rebuilt, no macro is a hardened block, and no project fault is listed.
The base revision is signed off at this layout. This run judged the
layout that the flow had built in earlier sessions from the committed
files; a ``make signoff`` from a clean checkout, which rebuilds it first,
has not been run.

Detailed route of ECO 1 on the second build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -f flow/flow.mk route_from_grt finish_from_route gds_from_final
ET_VARIANT=east_eco1`` (14 threads, jemalloc) routed the ECO 1 stage's
global-route database from 09:12 to 10:34 and wrote its GDS at 10:37
(1 h 25 min, largest resident set 45,253,388 kB). Iterations 0 to 6 left
69,581, 7,179, 3,906, 96, 4, 4 and 0 violations (1,396, 1,986, 840, 366,
48, 3 and 28 s); no antenna repair was needed. The final step's own
extraction reads setup -0.8 ps (TNS -0.8 ps, one endpoint, not yet read)
and hold +2.9 ps. The ECO revision's sign-off run
(``make eco_signoff ECO=eco1``), its own checks and its views were not run.

Third build on a replaced machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The machine was replaced before 2026-12-24 and ``build/`` started empty.
``make base`` ran from the RTL at ``1395da7`` (the flow of ``5f3291c``
unchanged) from 02:48 on 2026-12-24, at the pinned counts (4 threads, the
detailed route at 14 with jemalloc, the sign-off extraction at ``-j 8``).
Every figure it reached repeats the fourth pass (:doc:`pass4`) and the
second build above exactly; only the times differ, since this machine is
slower:

.. list-table::
   :header-rows: 1

   * - step
     - figure (the same as before)
     - elapsed here (fourth pass or second build)
   * - synthesis, floorplan
     - \-
     - 6 min (7 min)
   * - global placement
     - \-
     - 29 min (27 min)
   * - repair, legalization
     - \-
     - 4 min (3 min)
   * - clock tree and its repair
     - \-
     - 16 min (12 min)
   * - global route with repair
     - 1,498,011 um, 63 buffers in 50 nets
     - 34 min (17 min)
   * - detailed route, 14 threads
     - 69,532, 7,145, 3,923, 166 and 0 violations after iterations 0 to
       4, 1,809,269 vias, peak 43.0 GB
     - 2 h 1 min: 1,956, 2,920, 1,315, 656 and 127 s (1 h 30 min)
   * - fill, final step, GDS of ``east``
     - setup -13.3 ps, hold -8.1 ps, TNS -161.3 ps (final step's
       extraction)
     - 5 min
   * - ``signoff run --only slack`` (``build/signoff/layout_slack``)
     - setup -13.3 ps at SS, hold -4.6 ps at FF (SIGNOFF FAIL, as before
       the timing ECO stage)
     - 17 min
   * - timing ECO stage to ``east_base/5_1_grt.odb``
     - 50 sinks moved, 5 leaf buffers copied, 1 clock buffer removed; 956
       instances added, resized or moved, 2 removed, 1,874 nets rerouted
     - 23 min (17 min)

The chain was stopped at 07:06, as the base's second detailed route began:
at this machine's pace that route takes about 2 h, which did not fit
before the end of the session. ``east_base/5_1_grt.odb`` is kept in
``build/``. The base revision continues with ``make -f flow/flow.mk
route_from_grt finish_from_route gds_from_final ET_VARIANT=east_base``
and the copy of ``east/1_2_yosys.v`` that ``eco_stage`` makes; the ECO
stages follow from its ``6_final.odb``.

Beside the chain, ``make eco_tree`` and ``make -f flow/flow.mk eco_synth``
ran for both ECOs (02:49 to 03:01), and ``.ci/run`` ran on a clone of
``1395da7`` with an empty ``HOME`` and passed (27 min 25 s, largest
resident set 9,456,096 kB; ``SIGNOFF PARTIAL`` of the early run, 4
passed).
