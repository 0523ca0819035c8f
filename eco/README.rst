Functional ECOs
===============

The base RTL is frozen at commit ``a2e9904``, and its routed database is
``build/flow/results/asap7/eye_tracker/east_base/6_final.odb`` (the routed
layout ``east`` after the timing ECO stage, ``make base``). Two changes of
function follow it as ECOs on that database. Each starts from the base, so
either can ship without the other. An ECO is a patch on a copy of the
project, which changes the RTL, the specification, the default of the
reference model's switch, the expected packets that the switch changes and
the bench's run list. The repository itself keeps the frozen RTL, scripts
and vectors.

.. list-table::
   :header-rows: 1

   * - ECO
     - change
     - patch
     - sign-off configuration
   * - 1
     - a pupil boundary point with a glint within two pixels on its own row
       is dropped from the ellipse sums
     - ``eco/eco1/eco1.patch``
     - ``signoff/eye_tracker_eco1.toml``
   * - 2
     - requantization rounds half to even in place of half up
     - ``eco/eco2/eco2.patch``
     - ``signoff/eye_tracker_eco2.toml``

ECO 1, glint filter
-------------------

Rule
~~~~

A boundary point ``(x, y)`` is dropped when a glint pixel lies on row ``y``
at ``|xg - x|`` of 1 or 2, that is, at ``x-2``, ``x-1``, ``x+1`` or ``x+2``
of the label row being decided. Glints on other rows never drop a point, and
positions outside the window are never glint. A boundary point is a pupil
pixel, so the distance 0 cannot occur on its own row.

A dropped point leaves every boundary statistic: the sums ``S_pq``, the
boundary point count (which is ``S00`` in the RTL), the rows with a boundary
point and the choice of the reference point, which becomes the first point
kept. It stays in the pupil pixel count, which feeds the blink test. So the
hardware changes only the one bit that marks a point, and the fit sees a
consistent set of points, count and reference.

RTL
~~~

``boundary_unit`` already holds the five pixels ``x-2`` to ``x+2`` of the
delayed row at the decision (``left2_class``, ``left_class``, ``row_center``,
``row_right``, ``row_right2``). The patch adds ``near_glint``, which is true
when one of the four neighbours is glint and inside the window, and clears
``boundary_point`` with it. ``x-1`` and ``x+1`` use the existing
``has_left`` and ``has_right``. ``x-2`` needs ``x >= 2``, and ``x+2`` needs
``x <= W-3``. Without these limits, a boundary point at ``x = 0`` or ``1``
would see the glints at the end of the row above, and one at ``W-2`` or
``W-1`` the first labels of the row below, because the label row store is a
single shift register. The change adds no register, no clock gate and no
port.

.. list-table:: size in a stand-alone synthesis of ``boundary_unit`` (Yosys and ABC, ASAP7 RVT SS)
   :header-rows: 1

   * - RTL
     - cells
     - flip-flops
   * - base
     - 295
     - 68
   * - ECO 1
     - 327
     - 68

ECO 2, half to even
-------------------

Rule
~~~~

With ``F = P >>> s`` and the dropped part ``D = P - F 2^s``, the result is
``F + 1`` when ``D`` is above ``2^(s-1)``, or equal to it with ``F`` odd, and
``F`` otherwise. This holds for either sign of ``P``, so a negative tie
rounds the arithmetic-shift result to even (``-1.5`` gives ``-2`` and
``-2.5`` gives ``-2``). A shift of 0 takes ``P`` as it is. The saturation to
``[-128, 127]`` follows the rounding, so ``127.5`` gives ``128`` and then
``127``. The patch puts the rule and a table of examples into the
specification, section Requantization.

RTL
~~~

The shift stage of ``requant_unit`` keeps, beside ``round_bit``, a new
register ``sticky``, which is set when any bit of ``P`` below the round bit
is 1 (``P[29:0]`` under a mask of ``s-1`` bits from ``shift[4]``).
``requant_round`` then adds ``round_bit & (sticky | value[0])`` in place of
``round_bit``, where ``value[0]`` is the lowest bit of the shifted value.
This puts one AND-OR level in front of the rounding adder, where the base
keeps at least 60 ps of setup slack, and keeps the mask and OR tree in the
shift stage beside the barrel shifter. Each of the two units gains one
register on its own clock gate, so the tree gets two sinks on existing
leaves and no new gate.

.. list-table:: size in a stand-alone synthesis of ``requant_unit`` (one unit of two)
   :header-rows: 1

   * - RTL
     - cells
     - flip-flops
   * - base
     - 4,701
     - 489
   * - ECO 2
     - 4,730
     - 490

Vectors
-------

Both cases are written by ``model/generate.py`` with the ECO's rule fixed
for the run (``Run.rules``), so they are the same whatever the model's
defaults. ``make vectors-check`` covers them with the base cases. Each
compares every packet word exactly, so a point that is dropped or kept
wrongly, or a value rounded the wrong way, changes the sums or the labels
and fails the run.

``eco1_glints`` uses a weight set that paints the labels (``paint_layers``
in ``model/weights.py``). Each L1 position is labelled from the level of its
centre pixel, and the bilinear argmax then fills the pixels between the
positions by fixed rules, so the label map is known pixel for pixel. Its
three frames (64 x 32) contain these cases, counted on the model's labels
by ``python3 -m eco.case_report``:

.. list-table::
   :header-rows: 1

   * - frame
     - glint against a boundary point
     - points
     - dropped
   * - 1
     - on its row at ``x-1``, ``x-2``, ``x-3``, ``x-4``
     - 1, 1, 1, 1
     - 1, 1, 0, 0
   * - 1
     - on its row at ``x+1``, ``x+2``, ``x+3``, ``x+4``
     - 2, 2, 2, 2
     - 2, 2, 0, 0
   * - 1
     - straight above, straight below, none on its row
     - 1, 1
     - 0, 0
   * - 2
     - in column 0, nearest at ``x-1``, ``x-2`` of a pupil on the left edge
     - 2, 1
     - 2, 1
   * - 2
     - straight below, none on its row
     - 1
     - 0
   * - 2
     - in columns ``W-2`` and ``W-1`` of the row above points at ``x = 0``
       and 1 (the store's wrap)
     - 6
     - 0
   * - 3
     - in columns ``W-2`` and ``W-1``, nearest at ``x+1``, ``x+2`` of a
       pupil on the right edge
     - 2, 1
     - 2, 1
   * - 3
     - straight below, none on its row
     - 2
     - 0
   * - 3
     - in columns 0 to 2 of the row below points at ``x = W-2`` and ``W-1``
       (the store's wrap)
     - 8
     - 0

``eco2_rounding`` uses four rounding weight sets (``rounding_layers``) on a
32 x 8 window, whose head compares a stem channel, or its own rounded value,
with fixed levels. Each L1 position takes one level of ``pixel >> 2``, so its
label shows one rounding.

.. list-table::
   :header-rows: 1

   * - frame
     - layer
     - values
   * - 1
     - stem, shift 2
     - ties at 20.5 (changes) and 21.5 (does not), and ``P`` one above and
       below each
   * - 1
     - stem, shifts 20 and 31
     - ``P = 2^19`` and ``2^30`` (ties that change), ``P`` one above and
       below ``2^19``, and ``2^16`` above and below ``2^30``, where bit 16 is
       the only one set below the round bit
   * - 2
     - head, shift 2
     - ``-1.5`` (changes), ``-2.5`` (does not), and ``P`` one above and below
       each
   * - 3
     - head, shift 1
     - ``126.5`` (changes), ``127.5`` and ``128.5`` (saturate to 127 either way)
   * - 4
     - head, shift 1
     - ``-127.5`` (changes), ``-126.5``, ``-128.5`` and ``-129.5``

The shift of 0 runs in every frame, in the stem of frames 2 to 4 and in the
step channels of frame 1.

The model gives these differences between the base rules and the ECO's
(``python3 -m eco.case_report``):

.. list-table::
   :header-rows: 1

   * - case
     - packet
     - words that differ
   * - ``eco1_glints``
     - 0, 1, 2
     - 1 to 4 and 11 (44 of 50 boundary points kept, 17 of 18 rows), 1 to 4
       (37 of 40), 1 to 4 (43 of 46)
   * - ``eco2_rounding``
     - 0, 1, 2, 3
     - 5 to 9, 5 to 9, 11 (pupil count 151 against 191), 5 and 7

That is 13 words in 3 packets for ECO 1 and 13 words in 4 packets for
ECO 2. Every packet of both cases differs.

Under the ECO's default the model also changes base cases, so each patch
carries their new ``expected.hex``: ``backpressure``, ``blanking``,
``config``, ``labels``, ``reset_core``, ``reset_pixel`` and ``truncate`` for
ECO 1, and all ten base bench cases for ECO 2. These files are written by
the model of the ECO's copy on the base of ``1810cac``, so they include the
packets of every section that ``truncate`` and ``blanking`` have now. Their
stimulus does not change.

Bench runs
----------

The sign-off tool allows twelve runs in ``design.json``, and the base has
twelve. Each patch therefore adds its own run and moves
``+test=reset_pixel +fill=8`` out of ``design.json`` into an
``[[extra_bench]]`` of the ECO's configuration (same top and bench file),
where coverage and mutants still play it. The bench check itself does not
play extra benches, so that run is not judged there in an ECO copy.

Make targets
------------

The Makefile includes ``eco/eco.mk`` as its last line, after ``all``, so
that the default goal stays ``all``.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make eco_tree ECO=eco1``
     - ``build/eco/eco1/src``: the files that git lists in the checkout
       (tracked, and new ones that are not ignored, so ``build/`` stays
       out) with the patch applied by ``patch -p1 --fuzz=0``, which fails on
       any hunk that does not apply. ``build/flow`` is linked into the copy.
   * - ``make eco_function ECO=eco1``
     - the lock from the project's root with the ECO's configuration, then
       in the copy ``make vectors-check`` and ``signoff run`` with design,
       bench, coverage and mutants into ``build/signoff/eco1_function``
   * - ``make eco_base_fails ECO=eco1``
     - a second copy without the patch whose ``design.json`` plays only the
       runs that the patch adds, run through the bench check into
       ``build/signoff/eco1_base_fails``. ``eco/base_fails.py`` then passes
       only if every such run failed with ``BENCH FAIL``.

``ECO_CORES`` (4) sets ``-j`` of the sign-off runs, and ``ECO_RUNS``
replaces the runs of ``eco_base_fails`` (one word each).

Sign-off configurations
-----------------------

Each ECO configuration includes the locked
``signoff/eye_tracker.limits.toml`` and ``signoff/eye_tracker.feed.toml``,
and repeats the base's modes, port budgets, macros, crossings and inserted
scan. Its files are the ECO layout in
``build/flow/results/asap7/eye_tracker/east_eco1/`` (``east_eco2`` for
ECO 2). It runs from the root of the ECO's copy, because the tool reads
``design.json`` and the RTL from the root it runs in, and a
``design.json`` elsewhere would still name the root's ``rtl/``.

From the copy, the tool finds no lock beside it and reports the lock check
as not applicable (``there is no ../shared/lock, so nothing was
compared``), which is no comparison at all. ``eco_function`` therefore
checks the lock from the project's root with the ECO's configuration, and
first makes sure that the patch touches nothing under ``signoff/``.

``[frozen]`` starts from the base's ``6_final.odb`` and keeps the ports,
the clock tree, the pins, their order and the outline. ECO 2 lists its new
registers (``u_cnn/g_requant*u_requant/sticky*``) under ``except``, as the
tree gains them as sinks. ECO 1 adds no register. Two goals follow the
requirements: ``cells_added`` at most 300, and ``cells_moved_pct``, which is
``100 cells_moved / 178307`` at most 2. The base revision's ``6_final.odb``
(``east_base`` of ``a2e9904``, flow of ``4c5da97``) holds 465,599
instances, of which 287,292 are filler and decap cells (masters
``FILLER*`` and ``DECAP*``), so 178,307 (taps and the twelve macros
included) is the count the share is taken of. The count was read with
``openroad`` from the database's instances by master name
(``runs/held_offer.rst``, section Second build).

Runs
----

The patches were written at ``1810cac`` as a unified diff between two
copies of the project made as ``eco_copy`` makes them, one with the ECO's
changes and the cases that its own model writes. Written at ``85993b6``,
they are the same byte for byte. Their RTL, model, specification,
``design.json`` and ``tb/README.rst`` hunks are those of the earlier patches
with the present context, on the RTL of ``a2e9904``. The patches of
``1f65c3c`` still applied with ``--fuzz=0``, but ``blanking`` had gained a
last section since, and under either rule its 16 x 8 frames get other
packets (packets 31 and 33 for ECO 1, packet 33 for ECO 2). The
``eco_tree`` row was run at ``1810cac``, the other rows at ``85993b6``,
which has the same RTL, bench and vectors:

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make eco_tree ECO=eco1``, ``ECO=eco2``
     - both patches apply with ``--fuzz=0``, and ``make vectors-check`` in
       each copy shows no difference
   * - ``make vectors-check`` in copies with the patches of ``1f65c3c``
     - ``blanking`` differs for both ECOs. On the ECO benches the old
       ``blanking`` case gives ``BENCH FAIL`` at packet 31, word 1 (5.02203
       against 5.11481) for ECO 1 and at packet 33, word 1 (4.51218 against
       4.55042) for ECO 2.
   * - the bench built in Verilator as ``make sim`` builds it but with
       ``-j 2``, in each copy, with the twelve runs of the copy's
       ``design.json`` and ``+test=reset_pixel +fill=8``
     - all thirteen runs end ``BENCH PASS`` for both ECOs, ``blanking``
       with 34 of 34 packets
   * - ``make eco_base_fails ECO=eco1 ECO_CORES=2``
     - bench FAIL on the base RTL, as required: ``eco1_glints`` stops at
       packet 0, word 1 (-2.7301 against -2.62635). The target passes.
   * - ``make eco_base_fails ECO=eco2 ECO_CORES=2``
     - bench FAIL on the base RTL: ``eco2_rounding`` stops at packet 0,
       word 5 (12.8333 against 12.2105). The target passes.

The bench runs went one after another on a loaded machine (load average
6.4 to 6.8). Their wall times in seconds:

.. list-table::
   :header-rows: 1

   * - run
     - ECO 1
     - ECO 2
   * - ``workload``
     - 4.2
     - 3.0
   * - ``labels``
     - 0.8
     - 1.0
   * - ``glints``
     - 1.1
     - 1.4
   * - ``blink``
     - 1.5
     - 1.2
   * - ``truncate``
     - 5.3
     - 5.2
   * - ``blanking``
     - 16.4
     - 16.6
   * - ``config``
     - 2.0
     - 2.1
   * - ``reset_pixel``
     - 0.8
     - 1.0
   * - ``reset_core``
     - 1.8
     - 1.6
   * - ``backpressure``
     - 1.4
     - 1.3
   * - ``reset_pixel +fill=16``
     - 0.8
     - 1.1
   * - ``eco1_glints``, ``eco2_rounding``
     - 0.9
     - 0.7
   * - twelve runs of ``design.json``
     - 37.0
     - 36.2
   * - ``reset_pixel +fill=8``
     - 1.3
     - 0.9
   * - all thirteen, start to end
     - 38.4
     - 37.4

``make eco_function`` ran on the present patches with ``ECO_CORES=3``,
for ECO 1 at ``5672eed`` beside a placement run and for ECO 2 at
``6809541`` beside a detailed route and another sign-off run:

.. list-table::
   :header-rows: 1

   * - check
     - ECO 1
     - ECO 2
   * - lock (from the project's root), ``vectors-check`` in the copy
     - PASS, no difference
     - PASS, no difference
   * - design
     - PASS, 14 of 14
     - PASS, 14 of 14
   * - bench
     - PASS, 16 of 16 (``eco1_glints`` included), ``rtl_simulation_s``
       40.5, with the tool's note that over 40 s makes gate-level
       simulation and mutants slow
     - PASS, 16 of 16 (``eco2_rounding`` included), ``rtl_simulation_s``
       38.9
   * - coverage
     - PASS, 98.7% of lines, 97.5% of branches
     - PASS, 98.7%, 97.5%
   * - mutants
     - PASS, 28 of 30 over all modules, 19 of 20 in control logic
     - PASS, 28 of 30, 19 of 20
   * - time
     - 20 min
     - 28 min

The mutant draws left the same three survivors as the base
(``compare_y`` in ``glint_slots``, the deep refresh in ``cnn_param_file``
and ``byte_index[5]`` in ``config_decoder``). The runs below were made on
earlier forms of the patches and of the base RTL, before ``a003365``, with
``-j 4``
unless the row says otherwise. The first three rows used the patches of
``6f0b55d``, and the two ``eco_function`` runs were made at ``f79e895``
beside a detailed route. The other rows were made before ``truncate`` and
``blanking`` gained the frames of ``6f0b55d``.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``signoff run signoff/eye_tracker_eco1.toml -j 4 --only
       design,bench`` in the copy (``eco2`` likewise)
     - design PASS (14 of 14, 12 runs), bench PASS (16 of 16) for both,
       ``rtl_simulation_s`` 23.5 (ECO 1) and 24.8 (ECO 2)
   * - ``make eco_function ECO=eco1 ECO_CORES=1``
     - lock PASS (from the root), ``vectors-check`` without a difference,
       design PASS (14 of 14, 12 runs), bench PASS (16 of 16,
       ``eco1_glints`` included), coverage PASS (lines 98.3%, branches
       97.1%), mutants PASS (28 of 30 over all modules, 17 of 20 in control
       logic), 1 h 7 min
   * - ``make eco_function ECO=eco2 ECO_CORES=1``
     - lock PASS, ``vectors-check`` without a difference, design PASS,
       bench PASS (16 of 16, ``eco2_rounding`` included), coverage PASS
       (98.3%, 97.1%), mutants PASS (28 of 30, 17 of 20), 1 h 2 min
   * - ``make eco_base_fails ECO=eco1 ECO_RUNS=+test=labels``
     - bench PASS on the frozen RTL, so the target fails (exit 2), which is
       the target's own failing case
   * - ``make eco_tree ECO=eco1 ECO_PATCH=...`` with one context line of
       the patch changed
     - ``Hunk #1 FAILED at 11``, the target fails (exit 2)
   * - ``make vectors-check``, ``make function SIGNOFF_CORES=4`` (base)
     - no difference, then lock, design, bench (16 of 16), coverage (97.9%,
       96.4%) and mutants (28 of 30, 18 of 20) PASS on the frozen RTL, with
       ``eco1_glints`` and ``eco2_rounding`` among the committed cases.
       ``rtl_simulation_s`` 42.0, with the tool's note that the runs took
       over 40 s

In those ``eco_function`` runs, the mutant draws of both ECOs left the
same five survivors as the base
(``compare_y`` in ``glint_slots``, the deep refresh in ``cnn_param_file``,
``byte_index[5]`` in ``config_decoder``, and ``ring_live`` and the stem's
frame count in ``cnn_sequencer``, which ``tb/README.rst`` explains). No drawn mutant fell
in the new lines. The new logic was therefore mutated by hand in copies of
the ECO RTL, each run with the ECO's case in Verilator outside the sign-off
tool:

.. list-table::
   :header-rows: 1

   * - ECO
     - change
     - result
   * - 1
     - ``has_left2``, ``has_right2`` (only ``has_right``), ``has_left``
       or ``has_right`` left out, ``x-2`` or ``x+2`` term left out
     - all six fail ``eco1_glints``
   * - 2
     - sticky ignored, ties always down, ties always up, mask one bit
       wider, sticky from ``P[15:0]`` only
     - all five fail ``eco2_rounding``

The last ECO 2 change first passed, because every sticky case of the run
then had a bit set below bit 16. The shift-31 channel was changed so that
bit 16 is the only one, and the run now fails on it.

Open points
-----------

* The base revision ``east_base`` of ``a2e9904`` is built to GDS
  (``runs/held_offer.rst``, sections Layout and Second build), but no whole
  sign-off run has read it, and neither ECO revision has been built on it.
  The physical stage (``flow/eco_functional.tcl``) ran only on the earlier
  base revision of ``078858e``, up to the global route (``runs/mend.rst``):
  97 cells added and 18 removed for ECO 1, 192 added and 6 removed for
  ECO 2, none moved. On the new base the functional ECO stages, the
  detailed routes, the swap stages, GDS and the sign-off runs of both ECO
  revisions are open, and with them equivalence, ``frozen``, the goals,
  the 2% IR bar and the layout checks.
* ``cells_moved_pct`` takes the 178,307 instances other than filler and
  decap cells. Whether ``cells_moved`` counts filler cells that the ECO
  moves or replaces was not found out. If it does, the figure is too high.
* In an ECO copy the bench check does not play
  ``+test=reset_pixel +fill=8``. Coverage and mutants do, and the tool says
  an extra bench does not count at a release.
* The bench's budget is 40 s. ``make eco_function`` measured
  ``rtl_simulation_s`` of 40.5 s for ECO 1 and 38.9 s for ECO 2 on a loaded
  machine (section Runs). Outside the tool the twelve runs of the copy's
  ``design.json`` took 37.0 s for ECO 1 and 36.2 s for ECO 2.
  The tool measured 23.5 s and 24.8 s on the patches of ``6f0b55d``, before
  ``blanking`` gained the sections of ``1f65c3c`` and ``85993b6``.
* The timing of the new logic is known only from its structure. ECO 1 adds
  one 10-bit comparison with ``frame_width - 2`` beside the existing one of
  ``has_right``. ECO 2 adds one gate in front of the rounding adder and the
  mask and OR tree beside the barrel shifter.
* The sizes above come from stand-alone synthesis of one module, not from
  the flow's netlist.
* ``eco_tree`` also copies untracked files of the checkout.
