Register skew of clk_core on the base revision of 078858e
=========================================================

The base revision of ``078858e`` (``east_base``) came out at 72.0 ps of
register skew at SS, with ``u_l3c`` 45.4 ps before the register mean, where
the base revision of the earlier RTL had 68.2 ps and ``u_wgta`` 44.7 ps
after the mean (:doc:`base`). The aims are 60 ps and 30 ps. This record
traces both figures to the flow and gives the change to the tree stage,
judged on the placement of ``east``.

Measurements
------------

``make clock_report`` (``scripts/clock_report.tcl``) was run on the routed
layouts in variant folders of their own. The sign-off run's extraction in
``build/signoff/eye_tracker/parasitics`` is no longer on the machine, so the
final step's extraction (``6_final.spef`` of each variant, on
``east_base`` written before the threshold-voltage swap, which moves no
wire) was read as the SS and FF parasitics. On ``east_base`` it gives the
figures of the sign-off extraction exactly:

.. code-block:: text

   database                corner      min    mean     max    skew   SRAM clocks, farthest
   east_base/6_final.odb   slow      456.8   486.0   528.9    72.0   u_l3c -45.4, u_skipb +16.5
   east/6_final.odb        slow      456.7   485.9   514.5    57.7   u_l3c -44.7, u_skipb +17.4
   east/4_1_cts.odb        slow      489.0   505.0   538.5    49.4   u_l3c -41.9, u_skipb +23.5

Branch and leaf figures below come from an openroad session on the same
databases that traced every ``clk_core`` register up to its leaf, branch
root and tap, and read its late arrival at SS (with the constraints' 5%
derate, so about 5% above the report's figures).

Cause
-----

The routed layout before the timing ECO stage (``east``) is within the aim
at 57.7 ps. The stage's useful skew (``flow/eco_skew.tcl``) delayed 26
leaves, among them two leaves of ``clk_core_tap_se_01_regs`` that clock
``u_stats/u_pupil`` (``root_t2``, ``row_t2``):

.. code-block:: text

   eco_skew: clknet_leaf_12_clk_core_tap_se_01_regs delayed by 15.9 ps (new wires estimated)
   eco_skew: clknet_leaf_18_clk_core_tap_se_01_regs delayed by 16.1 ps (new wires estimated)

Their registers were already within 3 ps of the latest register of
``east`` (552.7 against 555.4 ps, late arrivals), so the latest register
moved from 514.5 to 528.9 ps. On the earlier RTL the stage delayed 11
leaves and the skew went from 69.9 to 68.2 ps (:doc:`pass4`, :doc:`base`),
so none of them set the latest arrival. The stage takes a leaf's room from
setup and hold slack only, and nothing bounds the delay by the latest
arrival of the tree.

That branch was late from the tree stage on. On ``east/4_1_cts.odb`` its
mean lay 23.8 ps above the register mean, for two reasons in the tree stage:

* ``flow/cts_macro_clocks.tcl`` hung the SRAM clock buffers on the register
  tree after ``flow/clock_balance.tcl`` had balanced it. With the twelve
  SRAM buffers taken off in a session, eight register branches came 1.5 to
  13.5 ps earlier; ``clk_core_tap_se_01_regs``, which feeds ``u_wgta``, by
  11.4 ps.
* The balance counted its ``BUFx2`` delay buffers at 18 ps each and only
  added. A buffer adds about 19 ps at SS, and 24 to 30 ps where it drives
  the branch root, so branches with four to seven buffers overshot the
  target:

  .. code-block:: text

     [INFO FLW-0112] balance round 1: target 541.7, branch means 419.2 to 541.7, 156 branches delayed
     [INFO FLW-0112] balance round 2: target 541.7, branch means 519.4 to 557.0, 42 branches delayed

``u_l3c`` took its clock from the level of its tree nearest 20 ps before the
register mean. The level chosen put it 23 ps before that target and the next
one down more than 23 ps after it, so the rule took a clock 43 ps before the
mean:

.. code-block:: text

   [INFO FLW-0045] u_cnn/u_memories/u_l3c/u_macro clock on clknet_0_clk_core_tap_sw_01_regs, 496 ps against a target of 519

The same rule landed ``u_wgta`` on the late side on the earlier RTL. The
latest registers of the tree before its repair (575 ps) were nine
``u_cnn/u_parameters/deep_entry`` registers 115 um from their leaf buffer
(48 ps of wire), which the tree builder had put at the other end of the gate
copy's 80 x 87 um region. On ``east`` the latest (555.4 ps) were again
``u_parameters`` registers, 46 ps of wire from their leaf.

Change
------

* ``flow/cts_post.tcl``: after the tree builder, a register more than 40 um
  from its leaf moves to the nearest leaf of the same tree within 40 um
  with fewer than 24 registers, and the rest get a copy of their leaf
  buffer at their centre. A leaf left empty is removed, and the stage stops
  with ``FLW-0115`` if that leaves the net above it without a load (seen
  on a copy of the tree with one leaf made so). The SRAM clocks are hung
  before the branch balance, and trimmed after it.
* ``flow/cts_macro_clocks.tcl``: the level is chosen against the SRAM
  branch's own mean (the latest level at least 11 ps ahead of it). After the
  balance, ``BUFx2`` delay buffers ahead of each SRAM buffer bring it to the
  nearest step of 20 ps before the mean of all ``clk_core`` registers.
* ``flow/clock_balance.tcl``: each round moves a branch by the nearest
  whole number of buffers, up or down, and a count that swings between two
  values settles on the one measured nearer the target.

The first try stopped in the balance with ``variable "block" already
exists``, since ``clock_balance.tcl`` declared a global that the SRAM step,
now sourced before it, had set locally.

Trials on the placement of east
-------------------------------

``3_place.odb`` and ``3_place.sdc`` of ``east`` were copied to
``clock_trial_before`` (flow of ``358a51d``) and ``clock_trial`` (the same
with this change), and ``make -f flow/flow.mk cts_from_placed`` ran with
``ET_CTS_REPAIR=0``. The tree stage with its repair ran again from the
snapshot of ``clock_trial`` (``make -f flow/flow.mk cts_resume``, variant
``clock_trial_repair``). ``make clock_report`` read each ``4_1_cts.odb``
with placement parasitics.

.. list-table:: tree stage, SS unless stated, placement parasitics
   :header-rows: 1

   * - figure
     - present flow, no repair
     - this change, no repair
     - present flow, repair (``east``)
     - this change, repair
   * - register skew
     - 46.4 ps
     - 42.4 ps
     - 49.4 ps
     - 43.2 ps
   * - register skew at FF
     - 58.8 ps
     - 53.6 ps
     - 58.8 ps
     - 53.1 ps
   * - mean insertion
     - 504.0 ps
     - 503.2 ps
     - 505.0 ps
     - 504.2 ps
   * - SRAM clocks against the mean
     - -41.7 to +20.9 ps
     - -22.0 to +4.3 ps
     - -41.9 to +23.5 ps
     - -21.5 to +6.5 ps
   * - port registers, farthest from the mean
     - 14.2 ps
     - 4.8 ps
     - 14.1 ps
     - 4.6 ps
   * - branch means (late arrivals)
     - 529.2 to 566.7 ps
     - 523.1 to 562.2 ps
     - 529.9 to 569.4 ps
     - \-
   * - setup WNS, TNS after the repair
     - \-
     - \-
     - -16.4 ps, -117.6 ps
     - -33.6 ps, -332.3 ps
   * - hold buffers of the repair
     - \-
     - \-
     - 2,796
     - 3,092

The change moved 48 registers to a nearer leaf and copied 16 leaf buffers,
ended with 465 balance buffers after taking 5 back, and put 5 delay buffers
ahead of SRAM buffers. ``clk_core_tap_se_01_regs`` now lies 4.5 ps above
the register mean, and its ``u_pupil`` registers 7.6 ps below the latest.
``u_skipa`` and ``u_skipb`` (on their branch root, the earliest level) and
``u_l1b`` stay 4 to 7 ps after the mean, since the trim only delays.

The tree stage from the placement took 7 min 51 s with the present flow
(3 threads) and 9 min 7 s with an earlier form of this change (6 threads,
snapshot written). The final form ran from that snapshot in 6 to 7 min, and
in 12 min with its repair.

The worst setup endpoint is the same in both repairs,
``u_stats/u_pupil/root_t2[27]``, with the same data arrival (1,472.5 and
1,472.8 ps). Its capture clock came 17 ps earlier, which the old tree's
late branch had given it.

Layout of 6c54640
-----------------

The new layout ``east`` of ``6c54640`` ran the tree stage of this change
from its own placement (``make -f flow/flow.mk cts_from_placed``, 12 min at
10 threads). It moved 4 registers to a nearer leaf and copied 7 leaf
buffers, and the balance settled after four rounds with 481 delay buffers:

.. code-block:: text

   [INFO FLW-0112] balance round 4: target 541.6, branch means 519.3 to 550.8, 0 branches moved
   [INFO FLW-0046] u_cnn/u_memories/u_wgta/u_macro clock after 2 delay buffers at 512.0 ps, -24.8 ps from the register mean
   [INFO FLW-0046] u_cnn/u_memories/u_wgtb/u_macro clock after 2 delay buffers at 552.3 ps, 15.4 ps from the register mean

``make clock_report`` on ``4_1_cts.odb`` (placement parasitics) read:

.. code-block:: text

   corner   group           min     mean      max     skew
   slow     registers     479.9    498.5    522.1     42.3
   fast     registers     282.1    303.2    330.9     48.8

The SRAM clocks lay -20.1 ps (``u_wgta``) to +17.8 ps (``u_wgtb``) from
the register mean at SS. The repair inserted 4,152 hold buffers and left
setup at -23.4 ps.

On the routed ``east`` (``6_final.odb``), with the extraction of the
stopped sign-off run on ``east`` as SS and FF parasitics, the same report
read 67.3 ps at SS, 25.0 ps more than the tree stage, with both ends moved
away from the mean:

.. code-block:: text

   corner   group           min     mean      max     skew
   slow     registers     447.5    478.4    514.9     67.3
   fast     registers     262.8    293.0    326.7     63.9

That is within the 68.2 ps of the base revision before ``078858e`` by
0.9 ps only, and above the 60 ps aim. The SRAM clocks lay -20.1 ps
(``u_l1b``) to +11.9 ps (``u_wgtb``) from the register mean at SS, and the
port registers within 13.6 ps (SS) and 22.2 ps (FF) of theirs. Which
branches the route moved was not traced. The timing ECO stage of
``east_base`` delayed 11 leaves for setup, each bounded by the latest
register clock. On ``east_base`` after its second route and swap stage,
with the final step's extraction read as SS and FF parasitics, the report
gave 66.7 ps at SS (min 447.8, mean 478.8, max 514.5 ps) and 64.4 ps at FF,
with the SRAM clocks -21.4 ps (``u_l1b``) to +13.4 ps (``u_wgtb``) from the
register mean at SS. On ``078858e`` that extraction had given exactly the
sign-off run's figures; on this layout the sign-off run has not been made.

Not checked
-----------

Nothing after the tree stage ran on the new tree: no global route, no
detailed route, no extraction. On ``east`` the routed skew was 8.3 ps above
the tree stage's, and the routed arrivals shifted by region against the
placement estimate (the registers of taps ``sw_10`` and ``sw_11`` 6 to
9 ps earlier and of ``nw_00`` and ``nw_10`` 10 to 13 ps later, against the
mean), which the tree stage cannot see. Whether the global-route repair and
the timing ECO stage recover the 17 ps lost at ``u_pupil`` is open, and the
ECO stage's useful skew can still lift its leaves above the latest
register: a leaf delayed there should stop at the tree's latest arrival.
The source of the 296 extra hold buffers was not read. The trials ran on
the placement of the present RTL only.

Early leaves at the timing ECO stage
------------------------------------

On the routed ``east`` of ``6c54640`` the spread came from the early end:
the tree stage's minimum of 479.9 ps fell to 447.5 ps after the route, 31 ps
below the mean, while the maximum fell by only 7 ps. The stage's useful skew
only delays leaves that hold failing setup endpoints, so nothing pulled the
early leaves toward the rest.

``flow/eco_skew.tcl`` (``eco_early_leaves``) now takes every register leaf
of ``clk_core`` whose earliest register lies more than
``ET_ECO_EARLY_SPREAD`` (55 ps of late arrival at SS, with the constraints'
derate) before the latest register, and puts one buffer between the leaf
buffer and its sinks. Each master of the tree's buffer list is measured on
the leaf, and the one with the least lift that reaches the floor is kept,
provided the leaf stays under the latest register, the paths out of its
registers keep 8 ps of setup, their inputs do not go below 0 ps of hold and
the clock slew stays within 45 ps. The registers of lifted leaves take the
common 10 ps hold margin of the stage's repair. The 20 ps a pin that the
stage gives registers on regrouped nets was first applied to them as well,
and that trial was stopped after 39 of some hundreds of pins had been
buffered one by one.

The stage ran on the routed ``east`` of ``6c54640`` with the extraction of
its stopped sign-off run, as the variant ``east_trial``
(``make -f flow/flow.mk eco_stage_grt`` with ``ET_ECO_FROM`` at a copy of
that layout, 4 threads, 13 min):

.. code-block:: text

   eco_skew: 24050 registers of clk_core on 1781 nets, clock 483.7 to 555.2 ps, floor 500.2 ps
   eco_skew: 157 leaves start before the floor
   eco_skew: 153 of 157 early leaves later; clk_core clock now 494.3 to 555.2 ps (new wires estimated)
   [INFO RSZ-0032] Inserted 127 hold buffers.
   eco_timing: 474 instances added, resized or moved, 0 removed, 945 nets rerouted

.. list-table:: timing ECO stage on the routed east of 6c54640, SS, late arrivals with derate
   :header-rows: 1

   * - figure
     - without early leaves (``east_base``)
     - with early leaves (``east_trial``)
   * - register clock span
     - 483.7 to 555.2 ps (71.5 ps)
     - 494.3 to 555.2 ps (60.9 ps)
   * - leaves lifted
     - \-
     - 153, one ``BUFx12f`` each, 16.9 ps on average, 2,234 registers
   * - setup, hold after the repair (placement estimate)
     - +1.0 ps, +10.0 ps
     - +1.0 ps, +10.0 ps
   * - instances changed, hold buffers
     - 330
     - 474, 127 hold buffers

Divided by the derate of 1.05, the span of ``east_trial`` is about 58 ps.
The four leaves left alone needed 0.7 to 5.9 ps, which every master
overshoots past the setup bound. The trial was not routed, so the figure
after the second route is not known. The stage's margin loop for
registers on regrouped nets found none of the useful-skew leaves' pins in
either run (``0 data and scan inputs``), which was not traced further.

Tree stage of a2e9904
---------------------

The layout ``east`` of ``a2e9904`` ran the same tree stage from its own
placement (``make -f flow/flow.mk cts_from_placed``, 14 min at 10 threads):

.. code-block:: text

   [INFO FLW-0114] 40 registers moved to a nearer leaf of their tree, 17 leaf buffers copied for the rest, 4 emptied leaves removed
   [INFO FLW-0112] balance round 1: target 561.1, branch means 411.6 to 561.1, 174 branches moved
   [INFO FLW-0113] clock branches after 682 delay buffers (13 taken back): means 546.2 to 570.3
   [INFO RSZ-0032] Inserted 4202 hold buffers.

``make clock_report`` on ``4_1_cts.odb`` (placement parasitics):

.. code-block:: text

   corner   group           min     mean      max     skew
   slow     registers     496.9    523.3    562.1     65.2
   fast     registers     298.0    316.7    356.0     58.0

That is 22.9 ps more than the tree stage of ``6c54640``. The SRAM clocks lay
-23.5 ps (``u_l3b``) to +9.7 ps (``u_raw``) from the register mean at SS,
and setup read -19.6 ps after the stage's repair. The register arrivals,
written by the same report (``ET_ARRIVALS``), put 98% of the registers
between 509.2 and 534.7 ps. The ends are set by a few registers on the
leaf copies of ``flow/cts_post.tcl``:

* ``u_cnn/u_parameters/deep_entry[0][259]`` at 562.1 ps, 20 ps after the
  next register. Its leaf ``clk_leaf_copy_10`` took the four stranded
  registers of one leaf, which lie 71 x 76 um apart, so the copy at their
  centre is still 123 um from this one.
* ``u_stats/u_argmax/fill_position`` registers at 496.9 to 500.4 ps, each
  alone on a copy (``clk_leaf_copy_15`` and ``16``), which drives one load
  and so comes early.

A copy should take only stranded registers within the leaf reach of each
other. That change would alter the tree of this layout, so it was not made
here. The timing ECO stage moves registers over 40 um from their leaf to a
nearer leaf of the same clock, and lifts early leaves, so both ends are
handled again there on the routed layout.
