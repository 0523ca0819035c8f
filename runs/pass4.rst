Fourth pass: the base rebuilt and routed within the machine's memory
===================================================================

The machine was replaced again, with an empty ``build/``, 15 cores, 47 GB
and no swap. The layout of ``east`` was built again from the RTL of
``54d6e9a`` with the flow of ``e1de6d4`` and the additions below, step by
step at pinned thread counts: ``make -f flow/flow.mk synth``, ``place``,
``check_floorplan``, ``place_repair``, ``cts_from_placed`` and
``clock_report`` at ``FLOW_CORES=4``, ``grt_from_cts`` at 12 threads, then
``route_from_grt`` at ``FLOW_ROUTE_CORES=14``.

Up to the global route
----------------------

Every figure up to the global route repeats the third pass (:doc:`pass3`,
:doc:`clock`) exactly:

.. list-table::
   :header-rows: 1

   * - step
     - figure on this machine
     - elapsed
   * - synthesis
     - \-
     - 7 min
   * - global placement (``func``, placement parasitics)
     - WNS -74.8 ps, TNS -386.0 ps
     - 27 min
   * - floorplan check on floorplan and placement
     - passed
     - 1 min
   * - repair and legalization
     - \-
     - 3 min
   * - clock tree and its repair, ``make clock_report``
     - register skew 50.2 ps, mean 504.5 ps at SS, port registers within
       10.0 ps of the mean
     - 12 min
   * - global route with repair
     - 0 overflow, 1,498,011 um, 2,908 clock cells fixed, 63 buffers, the
       setup repair ended at -37.0 ps with 42 endpoints, 508 hold buffers
     - 17 min, 5.2 GB

Detailed route in steps
-----------------------

``flow/route.tcl`` runs the router one iteration at a time
(``detailed_route -single_step_dr``, then ``drt::step_dr`` for each
iteration of the router's stock schedule, then ``drt::step_end``). The
first three iterations, which route every worker with a violation and in
the first case every worker, use workers of ``FLOW_ROUTE_FIRST_SIZE`` (5)
gcells a side in place of 7. The schedule is copied from OpenROAD's public
source (``FlexDR.cpp``, ``strategy()``), not read from the installed 26Q2
build. It leaves out the stock loop's growth of the worker size after
congested iterations, which the single-step interface can't reach. Before
this block, the script ran to 0 violations on the flow's ``gcd`` example
for asap7, once from its global route and once from its routed database,
where it kept the existing wires (INCR in the first three iterations, as
the stock loop does). It also stopped with ``FLW-0131`` when given a worker
size of 9.

Three tries on the same global-route database, all at 14 threads. Memory is
the router's own figure (``DRT-0267``, MB of 2\ :sup:`20` bytes, so that the
machine holds 48,330):

.. list-table::
   :header-rows: 1

   * - try
     - allocator
     - iteration 0
     - iteration 1
     - end
   * - 1
     - the C library's (glibc)
     - 26 min 47 s, 69,532 violations, peak 43.9 GB; 39.8 GB still resident
       after the iteration
     - 47.1 GB at 50%
     - killed by the kernel for want of memory
   * - 2
     - glibc with ``MALLOC_ARENA_MAX=2``
     - not reached: pin access had done 10,000 of 104,178 access groups
       after 12 minutes, where try 1 finished the whole of it in 4
     - \-
     - stopped
   * - 3
     - jemalloc (Debian's ``libjemalloc2``, loaded by ``LD_PRELOAD``, freed
       pages handed back after 1 s)
     - 26 min 10 s, 69,532 violations, peak 41.3 GB; 4.7 GB resident after
       the iteration
     - 34 min 43 s, 7,145 violations, peak 43.8 GB
     - 0 violations after iteration 4; the whole step 1 h 30 min, resident
       peak 44.8 GB (``/usr/bin/time``)

Try 3 repeats try 1's violation counts exactly, so the allocator changes
memory, not the result. Two things set the memory, and the tries tell them
apart. Within a batch the router holds each finished worker until the
batch is written back. That gives a peak of 38 to 39 GB above the design,
and it came back in every batch under jemalloc, where the resident size
fell to 5 to 12 GB between batches (a sample every 30 s). Between batches
glibc kept what the workers had freed: 39.8 GB stayed resident after
iteration 0, and the next batches' workers came on top of it. Workers of
5 gcells in place of 7 lowered the first iteration's peak only from
46.6 GB (third pass, glibc) to 43.9 GB (try 1, glibc), so the held memory
does not follow the worker's area. What a worker holds that does not scale
with its area was not traced. Under jemalloc, iteration 1 is the highest
point, with about 3.5 GB to spare.

.. list-table:: try 3, iteration by iteration (``route:`` lines of ``5_2_route.log``)
   :header-rows: 1

   * - iteration
     - workers
     - violations after it
     - elapsed
     - wire (um)
   * - pin access and track assignment
     - \-
     - \-
     - 4 min
     - \-
   * - 0
     - 5 gcells, all
     - 69,532
     - 26 min
     - 1,222,013
   * - 1
     - 5 gcells
     - 7,145
     - 35 min
     - 1,216,508
   * - 2
     - 5 gcells
     - 3,923
     - 16 min
     - 1,215,946
   * - 3
     - 7 gcells, violations only
     - 166
     - 7 min
     - 1,215,963
   * - 4
     - 7 gcells, violations only
     - 0
     - 1 min
     - 1,215,961

The route ended with 0 violations, 1,215,961 um of wire and 1,809,269
vias (third pass: 1,212,537 um, 1,768,835 vias), and no antenna repair was
needed. It took 1 h 30 min against the third pass's 4 h 10 min at 10
threads. The first iteration left more violations with workers of 5
gcells (69,532) than with 7 on the third pass (55,770), and the later
ones fewer (3,923 after iteration 2, against 4,608). The machine and the
thread count changed as well, so the time is not the worker size's alone.
``FLOW_ROUTE_CORES`` is now 14 and ``FLOW_ROUTE_FIRST_SIZE`` 5, with
jemalloc, which is what ran here.

Where the markers lie
---------------------

``make -f flow/flow.mk route_markers ET_ROUTE_ITER=1`` read the router's
report after iteration 1 (7,145 markers) against the global-route database
(``scripts/route_markers.tcl``):

.. code-block:: text

   route_markers: kind   3006  Lef58EolKeepOut on M2
   route_markers: kind    712  Short on M3
   route_markers: kind    596  Lef58SpacingEndOfLine on M2
   route_markers: kind    499  Metal Spacing on M3
   route_markers: kind    497  Recheck on M2
   route_markers: kind    382  Recheck on M3
   route_markers: kind    341  Short on M2
   route_markers: 1259 markers (17.6%) have VDD or VSS among their sources
   route_markers: 2684 markers (37.6%) lie within 0.4 um of one of 98 M7 supply straps, which cover 24.9% of the width
   route_markers: tile x    40-60    y   120-140     193 markers, cells 53.4% of the tile
   route_markers: tile x   120-140   y   100-120     180 markers, cells 56.3% of the tile
   route_markers: tile x   140-160   y    80-100     159 markers, cells 60.5% of the tile

With a band of 0.2 um the share is 27.3% of the markers on 12.4% of the
width, and with 1.0 um 69.3% on 62.2%. The markers crowd about twice as
densely as elsewhere over the columns of M2-to-M7 via stacks under the M7
supply straps (``flow/pdn.tcl``: a stack on every M2 rail that a strap
crosses, every 0.54 um along 98 straps). Most of them are end-of-line
keep-outs on M2 and shorts and spacing on M3, the layers where pin access
meets the stacks' landing pads. Only one marker in six names a supply
net, so most are signal wires crowded against one another beside the
stacks. The tiles with most markers hold 53 to 64% cells, which is denser
than the core's average, but no tile stands out. The stacks are therefore
the first cause to remove. Fewer stacks would mean a stack on every second
rail, or stack columns set where no cell pins lie. That trades against the
IR drop, which the stacks were added to cut (:doc:`ir`), so it has to be
judged with the sign-off ``ir`` check and the router together. That has not
been tried.

The script stopped on a report with a line it did not understand (line 3
of a three-line report with a stray line), and on a database without
straps on the named layer, before it was run here.

Final step
----------

``make -f flow/flow.mk finish_from_route gds_from_final`` took 3 min 26 s.
The final step reads one extraction for both corners, so these are first
readings, not sign-off's:

.. code-block:: text

   final_report: renamed 640 nets that share a name with an instance
   final_report: deleted 0 routing obstructions, kept 30 of the notch
   worst slack max -13.3
   worst slack min -8.1
   tns max -161.3

Against the third pass (-18.1 ps, -10.6 ps, -215.4 ps) setup is 4.8 ps and
hold 2.5 ps better. The placement and tree are identical, so the
difference comes from the detailed route alone. ``make layout_picture``
drew the same picture as the third pass (``runs/layout.png`` did not change),
since it shows placement, not wires.

Sign-off reading
----------------

Two runs side by side on the routed ``east`` (signoff 1.6d), each with its
own output folder:
``signoff run signoff/eye_tracker.toml -D variant=east --only slack --out build/signoff/layout_slack -j 7``
(763 s) and ``--only clocks,electrical --out build/signoff/layout_ce -j 7``
(``clocks`` 1,084 s, ``electrical`` 773 s). Every clock skew and
port-register item passed:

.. code-block:: text

   OPEN  slack        39 of 42 items passed, 763 s
           fail setup/func/SS: -0.013254 ns (at least 0), u_stats/u_pupil/stage4_u[0]$_SDFF_PP0_/QN to
             u_stats/u_pupil/root_t4[45]$_SDFFE_PP0P_/D; 27 of 49981 endpoints miss, by 0.1613 ns in all
           fail hold/func/FF: -0.004582 ns (at least 0), u_config/weight_write_data[243]$_SDFF_PP0_/QN to
             u_cnn/u_memories/u_wgta/u_macro/wd_in[243]; 43 of 49964 endpoints miss, by 0.07811 ns in all
           fail hold/shift/FF: the same path and figures
   OPEN  electrical   7 of 13 items passed, 773 s
           fail slew/func/SS: 59 pins over; worst u_settings/_12573_/C 0.3881 ns (at most 0.32)
           fail slew/func/TT: 26 pins over; worst u_settings/_12573_/C 0.3553 ns (at most 0.32)
           fail slew/func/FF: 24 pins over; worst u_settings/_12573_/C 0.3554 ns (at most 0.32)
           (the shift mode the same)
   OPEN  clocks       14 of 16 items passed, 1084 s
           fail slew/func/TT: 78.232 ps (at most 60), u_cnn/u_parameters/deep_entry[0][263]$_DFFE_PP_/CLK;
             25 of 23889 pins over (the shift mode the same)

.. list-table::
   :header-rows: 1

   * - item
     - third pass
     - fourth pass
   * - setup, func, SS
     - -18.1 ps, 28 endpoints, -0.215 ns
     - -13.3 ps, 27 endpoints, -0.161 ns
   * - hold, FF
     - -7.0 ps, 85 endpoints, -0.157 ns
     - -4.6 ps, 43 endpoints, -0.078 ns
   * - slew over 320 ps, SS / TT / FF
     - 56 / 37 / 37 pins, worst 378.8 ps
     - 59 / 26 / 24 pins, worst 388.1 ps
   * - clock slew at TT over 60 ps
     - 13 pins, worst 80.6 ps
     - 25 pins, worst 78.2 ps

``signoff/pending`` now carries these figures. The worst setup path moved
from ``u_fit`` to ``u_stats/u_pupil``. Both are among the paths that the
base revision's timing ECO stage (``make eco_from_final``, :doc:`eco_timing`)
takes on, and the sign-off run's parasitics in ``build/signoff/layout_slack``
are its input.

Timing ECO stage on the fourth pass
-----------------------------------

``make -f flow/flow.mk eco_from_final`` (``flow/eco_timing.tcl`` of
``e114152``, the sign-off run's parasitics of ``build/signoff/layout_slack``,
14 threads, jemalloc) read the same slack as sign-off before repair and then
repeated what it did on the third pass (:doc:`eco_timing`). Its own figures,
with the new wires estimated from placement:

.. code-block:: text

   eco_timing: before repair                        setup -13.3 ps  hold  -4.6 ps  TNS -161.3 ps
   eco_timing: after useful skew (44 sinks moved to a nearer leaf, 1 emptied leaf buffer removed,
               11 leaves of u_fit delayed by 13.7 to 16.5 ps)  setup  -0.9 ps  hold -22.2 ps  TNS -1.7 ps
   eco_timing: after repair (5 buffers on 4 nets, 247 hold buffers)
                                                    setup  +2.8 ps  hold  +5.0 ps  TNS 0
   eco_timing: 263 instances added, resized or moved, 1 removed, 539 nets rerouted

Its detailed route, of the 539 nets with the rest of the wires kept, then
failed twice over, 12 minutes into the stage:

.. code-block:: text

   [ERROR DRT-1231] Pin u_cnn/u_stem_feed/column\[20\]\[22\]$_SDFFCE_PP0P_/SI does not have access point
       Completing 10% with 0 violations.
       elapsed time = 00:01:47, memory = 38635.51 (MB).
   Out of memory: Killed process 19299 (openroad.bin) ... anon-rss:48969100kB      (kernel log)

The first iteration of an incremental route still builds a worker over
every part of the die, and each worker loads the old wires of its area, so
38.6 GB were held a tenth of the way in, against about 22 GB at the same
point of the full route. The pin without access point belongs to a scan
flop that the stage did not touch. The ``signoff help closing`` notes for
asap7 report the same error and cure it by removing those nets' wires too.
The stage now removes every signal wire after the incremental global route
and routes the whole layout again from its guides with ``route_in_steps``
(``flow/route_steps.tcl``, shared with ``flow/route.tcl``). On the flow's
``gcd`` example this routed a fully unwired copy of its routed database
from the kept guides to 0 violations, with the same counts per iteration as
its first route. It has not run on this block yet. At the full route's
1 h 30 min, the stage will take about 1 h 50 min.

Its first run on this block (``22bbb4d``, at 14 threads with jemalloc) read
the same figures up to the global route (45 sinks regrouped, 263
instances changed, 539 nets rerouted), removed the wires of 162,094 nets and
routed the first iteration to 69,576 violations in 1,521 s with a peak of
44.5 GB, as the full route of the fourth pass did (69,532). The second
iteration then ran out of memory four minutes in:

.. code-block:: text

   route: iteration 0 (size 5, mode 1) 69576 violations, 1521 s, peak 44.5 GB
       Completing 10% with 65087 violations.
   Out of memory: Killed process 30574 (openroad.bin) total-vm:59548128kB, anon-rss:49009872kB   (kernel log)

The session held the timing data of the repair, both corners'
parasitics and the resizer's state beside the router, which the full route
of the fourth pass, with 3.5 GB to spare at its peak, did not. The stage now
ends after the incremental global route with ``5_1_grt.odb`` of the variant,
and ``make route_from_grt`` routes it in a session of its own
(``flow/route.tcl``, which removes every signal wire and routes from the
guides), then fill, the final step and GDS.

Its second run (``6e46095``, with 8 ps of setup and 10 ps of hold margin)
repaired to setup +7.7 ps, hold +10.0 ps and TNS 0 by its own estimate, with
628 instances changed and 1,259 nets rerouted. The route's session then
stopped at once with FLW-0130 (no global routes). OpenROAD takes the
database's guides only if every net of two or more pins has them, and one
net had none: ``eco_skew_net_1828109``, the 23-sink leaf below a useful-skew
buffer, made before ``global_route -start_incremental``, so the incremental
route never saw it. The incremental global route now starts ahead of every
edit, and the stage fails by name on any net left without guides.

The functional ECO stages (:doc:`eco`) reach the detailed route through
``route_from_grt`` with the base's wires in their database, so
``flow/route.tcl`` now also removes every signal wire of a database that
holds wires and routes it again from its guides (``ET_ROUTE_KEEP_WIRES=1``
keeps them). On ``gcd`` it removed the wires of 431 nets and routed to 0
violations. With ``ET_ROUTE_KEEP_WIRES=1`` it kept them and also ended at
0. Neither ECO has been routed so on this block.

Static IR drop
--------------

``signoff run signoff/eye_tracker.toml -D variant=east --only ir --out build/signoff/layout_ir -j 14``
on the routed fourth pass (1,712 s), the grid of ``flow/pdn.tcl``
(:doc:`ir`) read on a legal routed layout for the first time:

.. code-block:: text

   drop/VSS  pass  1.8989 % (at most 3), 13.3 mV at u_cnn/u_memories/u_l3b/u_macro (18.785, 25.248)
   drop/VDD  pass  1.3609 % (at most 3), 9.53 mV at u_skipb_clock_buffer (59.67, 386.37)
   note: static, with ideal supplies: VSS at the 30 points of power.sources; VDD at the 36 points of power.sources

Both rails pass, so the two IR rows left ``signoff/pending``. VSS matches
the trial layout's 1.89% (:doc:`ir`), and VDD reads lower than its 1.76%.
Thinning the M2-to-M7 stacks to clear the router's markers would spend
some of this margin of about 1.1 points.

Own checks on the routed layout
-------------------------------

``make -k final_checks ET_VARIANT=east FINAL_SPEF_DIR=build/signoff/layout_slack/parasitics``
(7 min): the four-state reset run (``XCHECK PASS``, no unknown sample at
the outputs in 338 samples), the scan flush of all nine chains (``SCAN
FLUSH PASS``, 49 streams, 4,371 bits compared, 0 wrong), the SLVT share
(``VT CHECK PASS``, 0.00% of 161,752 cells), the floorplan check on the
final database (0 violations) and the clock report with the sign-off
run's extraction:

.. code-block:: text

   corner   group           min     mean      max     skew   spread   over  farthest port register
   slow     registers     463.0    487.8    532.9     69.9
   slow     ports         475.8    490.5    503.6     27.8     15.8      0  u_packet/word_index[0]$_SDFFE_PP0P_/CLK
   fast     registers     271.3    298.0    331.7     60.4

Extracted, the register skew at SS is 69.9 ps. At the tree with placement
parasitics it was 50.2 ps, and the 60 ps aimed at is missed. The SRAM
clock pins lie from 28.1 ps before to 46.4 ps after the registers' mean,
against the 30 ps aimed at. Sign-off's ``clocks`` check passes its skew and
port-register items on this layout. These aims are the plan's, not
limits of the check.
