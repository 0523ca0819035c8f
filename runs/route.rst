First full pass to GDS
======================

The RTL of commit ``54d6e9a`` (unchanged since, synthesized at ``1f48890``)
was taken in arrangement ``east`` from its placement through the clock tree,
global and detailed route, fill and GDS, and the whole sign-off run was made
on the result. The stages ran from each other's saved databases
(``make cts_from_place``, ``cts_resume``, ``grt_from_cts``,
``route_from_grt``, ``finish_from_route``, ``gds_from_final``), with the
flow scripts of commit ``0a75207``, the pin change described below, and for
fill and the final step the changes of commit ``8263f78``.

Clock tree
----------

The tree was resumed from the clock tree step's snapshot with the SRAM
clocks fed by level and the scan chains reordered by clock leaf
(``runs/arrangements.rst``). The repair after the tree ended at WNS -4.8 ps,
TNS -5.9 ps and hold +7.7 ps, with 8,234 hold buffers.
``scripts/clock_report.tcl`` on that database, with placement parasitics:

.. code-block:: text

   clock clk_core, period 1000.0 ps, 23619 registers, 47 on port paths, port spread limit 50.0 ps
   corner   group           min     mean      max     skew   spread   over  farthest port register
   slow     registers     448.2    533.1    667.3    219.0
   slow     ports         502.6    573.8    584.3     81.8     51.3     14  u_packet/gaze_tdata[18]$_SDFFE_PP0P_/CLK
   fast     registers     275.7    331.1    430.1    154.4
   fast     ports         319.6    348.7    354.4     34.8     23.3      0  u_packet/gaze_tdata[24]$_SDFFE_PP0P_/CLK

   slow     u_cnn/u_memories/u_skipa/u_macro/clk     clk_core      670.9    137.8
   slow     u_cnn/u_memories/u_wgta/u_macro/clk      clk_core      325.6   -207.5

The skew over all ``clk_core`` registers is 219 ps at the slow corner. The
tool builds the registers, the clock gates and the gated subtrees as
separate trees and balances them only coarsely. Fourteen port registers lie
more than 50 ps from the mean, which the sign-off ``clocks`` check does not
allow. The SRAM clocks range from 216 ps early (the two weight macros, whose
nearest leaves hang on the clock gates' tree) to 138 ps late.

Global route
------------

The first global route had no overflow, 1,475,140 um of wire, WNS -76.8 ps,
TNS -8.84 ns and hold -29.6 ps with global-route parasitics (the flow's
repair at this stage was skipped to save half an hour).

Detailed route, first attempt
-----------------------------

The detailed router finished its first iteration (34 minutes on 14
threads, 46 GB at its peak, with 34,647 violations left) and then stopped:

.. code-block:: text

   Error: gaze_tdata[31] 1 pin not visited #guides = 9
   ...
   Error: gaze_tdata[14] 1 pin not visited #guides = 9
   [ERROR DRT-0206] checkConnectivity error.

The 18 pins were the gaze pins on the notch's west edge, 0.48 um M4 stubs
whose east ends abut the notch's obstruction on every layer. The gaze pins
on the notch's south edge, M5 stubs that also abut it, were reached. The
floorplan now puts every gaze pin on the south edge (35 pins within 34 um of
the inside corner), and ``flow/move_gaze_pins.tcl`` moved the 18 pins of the
tree database to those places before the global route was run again. A
rebuild from the committed scripts places them so from the floorplan on.

Detailed route, second attempt
------------------------------

The global route was run again on the tree database with the moved pins (no
overflow, 1,475,857 um of wire). The detailed router then passed the point
where the first attempt stopped:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 35110 violations.
   [INFO DRT-0199]   Number of violations = 53231.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 60% with 28198 violations.
       elapsed time = 00:24:17, memory = 45822.19 (MB).

Each of the first two iterations takes about 40 minutes on 14 threads, and
the router holds 43 to 47 GB of the machine's 48 GB. The run was stopped in
iteration 1, because it could not end in the time left.


Detailed route, third attempt
-----------------------------

The same global route was routed again from the start with
``DETAILED_ROUTE_END_ITERATION=12`` and ``MAX_REPAIR_ANTENNAS_ITER_DRT=2``,
so that the run could end in the session whatever its convergence. It
needed seven iterations and ended clean:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 53231.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 5914.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 3748.
   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 70.
   [INFO DRT-0195] Start 4th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0195] Start 6th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1186346 um.
   Total number of vias = 1746952.
   [INFO DRT-0267] cpu time = 30:07:40, elapsed time = 02:24:22, memory = 37598.11 (MB), peak = 47829.25 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The antenna check after routing found nothing to repair (the platform has
no diode cell, ``GRT-0246``, and none was needed).

Fill, final step and GDS
------------------------

Two flow steps stopped and were mended in commit ``8263f78``:

* Fill stopped with ``[ERROR DPL-0050] No fillers found for RVTN``: the
  RTL's RVT clock gates and port drivers need RVT fillers beside them.
  ``FILL_CELLS`` now lists the RVT fill and decap cells too.
* The stock final step stopped with ``[ERROR ODB-1111] You cannot delete a
  system created obstruction`` after writing ``6_final.odb``: it deletes
  every routing obstruction before writing the DEF, and OpenROAD keeps 30
  system obstructions (one a layer) over the notch of the polygonal die.
  ``flow/final_report.tcl`` keeps those and writes the DEF, netlist and
  SPEF.

Its slack with one extraction read for both corners was WNS -32.9 ps, TNS
-2.18 ns and hold -29.3 ps, with 56 pins over the 320 ps slew limit. The
GDS merge took 42 s.

Sign-off run
------------

``signoff run signoff/eye_tracker.toml -j 12 --record`` on the routed GDS,
both modes, corners SS, TT and FF, at commit ``8263f78`` (signoff 1.6d).
The tool's lines for each check that failed:

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 986 s
           fail unlisted/func: 244 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to
           u_core_reset_sync.stage1 (clk_core), rst_pixel_n (asynchronous) to u_pixel_reset_sync.stage1
           (clk_pixel), u_fifo.core_ack (clk_pixel) to u_fifo.u_core_ack_sync.stage1 (clk_core) and 10 more.
   FAIL  electrical   7 of 13 items passed, 3252 s
           fail slew/func/SS: 64 pins over; worst u_cnn/g_requant[1].u_requant/place16763/A 0.3937 ns (at most 0.32)
           fail slew/func/TT: 42 pins over; worst u_cnn/u_weight/_07284_/A2 0.3655 ns (at most 0.32)
           fail slew/func/FF: 68 pins over; worst u_cnn/u_weight/_07284_/A2 0.3771 ns (at most 0.32)
           (the same three in mode shift)
   FAIL  slack        35 of 42 items passed, 3268 s
           fail setup/func/SS: -0.03289 ns (at least 0), u_stats/u_argmax/emit_x[5]$_SDFFE_PP0P_/QN to
             u_stats/u_argmax/shift_position[0][18]$_DFFE_PP_/D; 161 of 49908 endpoints miss, by 2.181 ns in all
           fail hold/func/SS: -0.02927 ns (at least 0), u_cnn/u_memories/u_wgta/u_macro/rd_out[4] to
             u_cnn/u_parameters/stem_entry[0][4]$_DFFE_PP_/D; 36 of 49891 endpoints miss, by 0.233 ns in all
           fail hold/func/TT: -0.001683 ns (at least 0), u_stats/u_argmax/shift_position[0][464]$_DFFE_PP_/QN to
             u_cnn/u_parameters/deep_entry[2][46]$_DFFE_PP_/SI; 1 of 49891 endpoints miss
           fail hold/func/FF: -0.014328 ns (at least 0), u_config/word_address[2]$_SDFFE_PP0P_/QN to
             u_config/weight_write_address[2]$_SDFF_PP0_/D; 123 of 49891 endpoints miss, by 0.6482 ns in all
           (the three hold items again in mode shift)
   FAIL  drc          3 of 4 items passed, 3571 s
           fail rule/M6.W.2: 5 of 'Max. vertical width of M6 : 640nm' at (167.68, 132.16) in eye_tracker,
             (201.58, 82.16) in eye_tracker, (88.62, 307.16) in eye_tracker and 2 more; stock blocks have none
           note: the deck ran on 250 of the die's 1248 windows; --seed draws others
   FAIL  clocks       14 of 16 items passed, 4432 s
           fail slew/func/TT: 74.513 ps (at most 60), u_cnn/u_memories/row_address_q[0][43]$_SDFF_PP0_/CLK;
             2 of 23889 pins over
           fail slew/shift/TT: (the same)

The verdict line:

.. code-block:: text

   SIGNOFF FAIL eye_tracker (not signed off): 22 passed; failed: crossings, ir, drc, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` did not exist during the run, so the verdict is FAIL
rather than OPEN; it now holds a row for each failing item with its figure,
crossings aside. For crossings, entries were added to
``signoff/eye_tracker.toml`` after the run (the FIFO's synchronizers, its
words as ``qualified``, both reset synchronizers), and
``signoff run --only crossings`` on the same layout then passed every
crossing item; it failed only on the pending row written for the recorded
run (``nothing fails under the pending row ...: remove the row``), so that
row was removed, and the same run then passed (``PASS  crossings  6 of 6
items passed``). The earlier run's lines:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 173 s
           fail pending/unlisted/func: nothing fails under the pending row eye_tracker:crossings:unlisted/func: remove the row
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
The run took about two hours on 12 jobs (the last check, routing, ended
7,127 s after the start). It passed lock, design, bench, coverage, mutants (28 of 30
and 18 of 20), gatesim (24 of 24 runs on the synthesized and the final
netlist), size, equiv, rtl, structure, placement, macros, grid, routing,
power, lvs, corners, parasitics, sdc, constrained, exceptions and goals.
Its main figures were written to ``runs/signoff.csv`` with ``--record``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - -32.9 / +180.0 / +273.1 ps
   * - hold slack, SS / TT / FF (both modes)
     - -29.3 / -1.7 / -14.3 ps
   * - setup slack, shift, SS
     - +686.5 ps
   * - clk_core mean arrival at the registers, SS / FF
     - 492.9 / 309.4 ps
   * - standard-cell area, macros
     - 23,145 um\ :sup:`2` (163,823 placed cells), 17,979 um\ :sup:`2`
   * - wire, vias
     - 1,186,347 um, 1,746,952
   * - power at the workload (of which macros, clock)
     - 68.4 mW (42.9, 10.8)
   * - static IR drop
     - 8.10% VSS, 5.29% VDD
   * - DRC markers judged / in rules that stock blocks also break
     - 5 / 63,341 (250 of 1,248 windows)

The tool's ``core_area_um2`` (117,928 um\ :sup:`2`) and ``utilisation_pct``
(35.2%) are those of the core's bounding box: the notch is counted. Over
the L-shaped core, ``scripts/check_floorplan.tcl`` gives 47.3% without fill
and decap (below).

Pictures
--------

``runs/route.png`` is the routed GDS, layers M2 to M7, drawn by
``make route_picture`` (``scripts/gds_picture.py``); the macros have no
layout in the kit and show as gaps. ``runs/route_units.png`` is the routed
database with each standard cell coloured by its unit, drawn by
``scripts/layout_picture.tcl`` and ImageMagick's ``convert`` as for the
placement pictures (macros blue, MAC lanes dark orange, the rest of the CNN
engine light orange, statistics green, solver purple).

Own checks on the routed layout
-------------------------------

``make -k final_checks`` (``doc/checks.rst``, section Results on the routed
layout): the four-state check, the scan flush of all nine chains
(2,950 flops in seven core chains, 2,951 in the eighth, 252 on
``clk_pixel``), the SLVT share (0%) and the floorplan check (0 violations,
47.3% of the L-shaped core of 87,695 um\ :sup:`2` without fill and decap,
pins on their sides, gaze pins within 40 um of the notch's inside corner)
pass. Two of them first failed on this layout for faults of their own,
mended in commit ``8263f78``: the scan flush did not pass the
``scan_enable`` gate at each ``scan_out`` and raced on the clock tree's
buffers, and the floorplan check lost five chains at repair buffers.

``scripts/clock_report.tcl`` with the sign-off run's SPEF of each corner:

.. code-block:: text

   clock clk_core, period 1000.0 ps, 23619 registers, 47 on port paths, port spread limit 50.0 ps
   corner   group           min     mean      max     skew   spread   over  farthest port register
   slow     registers     405.3    492.9    597.5    192.2
   slow     ports         480.4    511.6    518.7     38.2     25.7      0  u_packet/gaze_tdata[18]$_SDFFE_PP0P_/CLK
   fast     registers     252.4    309.4    385.7    133.3
   fast     ports         292.3    315.2    334.6     42.4     25.3      0  u_cnn/u_parameters/stem_entry[0][98]$_SDFFCE_PN0P_/CLK

   slow     u_cnn/u_memories/u_skipb/u_macro/clk     clk_core      603.3    110.4
   slow     u_cnn/u_memories/u_wgta/u_macro/clk      clk_core      306.2   -186.7
   slow     u_cnn/u_memories/u_wgtb/u_macro/clk      clk_core      297.4   -195.5

With extracted wires the port registers lie within 26 ps of the mean
(placement estimates had put 14 of them over 50 ps), and the sign-off
``clocks`` check passed its port items.

Diagnosis
---------

* **Hold at SS** (-29.3 ps, 36 endpoints) starts at the weight macros' read
  data. Their clock buffers were fed from the level of the clock gates'
  tree, so their clocks come 187 and 196 ps before the registers' mean;
  the data then reaches ``stem_entry`` registers before those registers'
  hold window closes. Hold at FF (123 endpoints) and the one path at TT had
  no repair after the tree's, since the global route's repair was skipped.
* **Setup at SS** (-32.9 ps, 161 endpoints, -2.18 ns) is at its worst
  inside ``u_argmax`` behind a clock gate, as at global route. The tree
  builds the gated subtrees apart and balances them coarsely: 192 ps of
  skew over the ``clk_core`` registers at SS.
* **Slew** (64 pins at SS, 2 clock pins at TT) comes from nets that no
  repair saw after the tree: high-fanout enables in ``u_weight`` and
  ``u_regfile`` and long nets out of the requantizers.
* **DRC M6.W.2**: the five markers are 0.21 x 1.536 um M6 pads of the via
  stacks that ``add_pdn_connect -grid sram -layers {M5 M8}`` places where
  the macros' M5 straps cross the M8 straps; the pad takes the M8 strap's
  width. Every such crossing over a macro has one, also outside the 250
  windows that the deck ran.
* **IR drop** (8.1% VSS, 5.3% VDD) peaks at clock buffers near
  x = 156 um, y = 119 um, between two feed points. The grid climbs from
  the M1 and M2 rails straight to M7 straps 25 um apart, so each rail
  carries its cells' current for up to 12.5 um on 18 nm of M2.
* **Crossings**: the configuration had no ``[[crossing]]`` entry. Entries
  for the FIFO's synchronizers, its words and both reset synchronizers
  were added after the run (``signoff/eye_tracker.toml``), and the check
  alone then passed them.

Next
----

* Run the timing ECO (``make eco_from_final``: ``repair_design``, setup
  and hold repair against the sign-off SPEF, incremental route) on this
  layout and a whole sign-off run on its result. So far the stage has run
  only on the flow's ``gcd`` example.
* Feed the weight macros' clock buffers from the register tree only
  (``flow/cts_macro_clocks.tcl``), and balance the gated subtrees against
  the register tree.
* Grid: limit the rows of the M5-to-M8 via stacks so that their M6 pads
  stay under 0.64 um, and add intermediate straps (M3 or M5 in the core)
  or denser M7 straps for the drop; then check IR at placement with
  ``signoff run --only ir`` before routing.
* A whole sign-off run after the crossing entries and the ECO.
