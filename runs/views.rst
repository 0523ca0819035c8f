Hand-off views and ECO readiness scripts
========================================

Both scripts were written before the base layout of the fixed outline was
routed, so they were tried on other layouts. Neither has yet run on the
base that sign-off judges.

Hand-off views
--------------

``make views`` (``flow/views.mk``, ``flow/views_physical.tcl``,
``flow/views_sdc.tcl``, ``flow/views_timing.tcl``) was run on the flow's own
ASAP7 ``gcd`` example, routed at 2 threads in about 4 minutes, with the
constraints in ``tests/cases/views/`` (written for the trial in the style of
the block's, with ``at_mean_arrival`` and a driving cell). The target was
pointed at it with ``ET_VIEW_DESIGN=gcd``, ``ET_VIEW_RESULTS``,
``ET_VIEW_OUT`` and ``ET_VIEW_SDCS``, and the RVT libraries of ``gcd`` in
``SLOW_LIB_FILES`` and ``FAST_LIB_FILES`` through ``FLOW_EXTRA``. It wrote
all twelve files in 50 s, with the largest openroad session under 1 GB:

.. code-block:: text

   views: LEF size 8.574 by 8.574 um
   views: LEF pins 56, block ports 56
   views: SPEF nets 431
   views: gcd_func.sdc 179 lines, 104 port delays with a reference pin

.. list-table:: clock to output of ``resp_val`` at the smallest load, from the written Liberty
   :header-rows: 1

   * - view
     - conditions
     - delay
   * - ``gcd_SS.lib``
     - 0.63 V, 100 C
     - 346 ps
   * - ``gcd_TT.lib``
     - 0.70 V, 25 C
     - 234 ps
   * - ``gcd_FF.lib``
     - 0.77 V, 0 C
     - 169 ps

The same target was then run 17 times with one bad input each, and failed
every time (make exit 2), while a control run with the same wrappers
passed. The bad inputs were a missing ``6_final.odb``, a die box that
differs from the LEF's ``SIZE``, a wrong design name, a LEF pin renamed, a
LEF without ``SIZE``, a polygon in the LEF's obstructions, a SPEF without
nets, a netlist not written, an SDC without ``create_clock``, an SDC that
still sources the sign-off helper, a port name that matches nothing, a
Liberty view with a pin missing, with a wrong library name and with a wrong
cell name, a short FF library list, and a ``set_driving_cell`` that shares
its line with another command. Two of the lines:

.. code-block:: text

   Error: views_physical.tcl, 40 views: gcd.lef is 8.574 by 8.574 um, the ET_VIEW_DIE_BOX 8.574 by 9.0 um
   Error: fault.tcl, 54 views: gcd.lef has 56 pins for 56 ports (missing: resp_val)

Open points:

* The cut of the LEF's obstructions back to the L-shaped outline was
  checked on an L-shaped floorplan of ``gcd`` only, where the notch
  rectangle went and a 0.084 um strip inside the die stayed. It has not run
  on a routed polygonal block. The LEF's ``SIZE`` is still the bounding box.
* The constraints session loads all three corners, so its reference pins
  are the registers nearest the mean arrival over the three. It suppresses
  STA-1111 (an arc found in one corner's library and not another's), which
  appeared 28 times on ``gcd``.
* The memory of these sessions on the block is not measured. ``make
  views_all`` needs both ECO layouts, which do not exist yet.

ECO readiness
-------------

``make eco_readiness`` (``scripts/eco_readiness.tcl``) reads a routed layout
at SS with the sign-off run's parasitics and reports, for the boundary unit
and the rounding step of each requantization unit, the free row area within
10 um of the region (filler and decap counted as free), the worst setup
slack through the region's cell outputs, and the clock leaves of the
registers in that window that have fewer sinks than the tree's fullest
leaf. It fails when a rounding step has less than 60 ps of setup slack, a
region has less free area than twice its ECO's cells at the region's mean
cell area, no leaf has room, or a region matches no instance.

It was tried on the second pass's layout (old outline) with that layout's
TT extraction from the sign-off ``ir`` run, since no SS extraction of it was
kept. The figures exercise the script only:

.. code-block:: text

   eco_readiness: fullest clock leaf 25 sinks
   eco_readiness: boundary free 3456.8 um2 of 8576.7 um2 within 10.0 um, twice the ECO's 84 cells need 23.7 um2
   eco_readiness: boundary worst setup slack 184.2 ps at u_stats/u_boundary/place18357/Y
   eco_readiness: rounding_0 worst setup slack 538.3 ps at u_cnn/g_requant[0].u_requant/u_round/_34_/Y
   eco_readiness: rounding_1 worst setup slack 524.3 ps at u_cnn/g_requant[1].u_requant/u_round/_34_/Y
   eco_readiness: pass

With the slack bar raised to 600 ps (``ET_ROUNDING_SLACK=600``) the same run
failed as it should:

.. code-block:: text

   eco_readiness: FAIL rounding_0: setup slack 538.3 ps under 600 ps
   eco_readiness: FAIL rounding_1: setup slack 524.3 ps under 600 ps
   make: *** [flow/flow.mk:176: eco_readiness] Error 1

The first try matched no rounding instance, because the database keeps the
generate index's brackets escaped (``g_requant\[0\]``). Names are now
matched with the escapes removed.

On the base revision
--------------------

``make -f flow/flow.mk views ET_VARIANT=east_base FLOW_CORES=4`` on the
first build of the base revision (``runs/base.rst``, layout of flow
``9ef6330``) wrote all twelve files into ``build/views/east_base`` in
16 min 11 s, with the largest session at 5.6 GB. On the second build
(layout of flow ``5f3291c``), ``make -f flow/flow.mk views
ET_VARIANT=east_base FLOW_CORES=2``, run beside its whole sign-off run,
wrote all twelve again in 18 min 57 s (largest resident set 5,640,464 kB),
with the same lines as below but for ``views: SPEF nets 163324``. The
first build's lines:

.. code-block:: text

   views: LEF obstructions cut back from 1 notch rectangles
   views: LEF size 315.36 by 388.8 um
   views: LEF pins 76, block ports 76
   views: SPEF nets 162998
   views: eye_tracker_func.sdc 282 lines, 106 port delays with a reference pin
   views: eye_tracker_shift.sdc 282 lines, 136 port delays with a reference pin
   views: eye_tracker_SS.lib cell eye_tracker, 76 ports with a pin      (0.63 V, 100 C)
   views: eye_tracker_TT.lib cell eye_tracker, 76 ports with a pin      (0.70 V, 25 C)
   views: eye_tracker_FF.lib cell eye_tracker, 76 ports with a pin      (0.77 V, 0 C)
   views: 12 files in /work/main/build/views/east_base

The base revision's second build ends its whole sign-off run at SIGNOFF
PASS (``runs/base.rst``), so these are the views of the signed-off base.
The timing arcs in the Liberty views were not read against sign-off's own
timing of the block, and no top level has read the LEF or the views yet.

The base revision of the mended RTL (``east_base`` of ``078858e``, flow
of ``998229e``, ``runs/mend.rst``) holds 39 SLVT cells, so its views take
the twins' libraries: ``make -f flow/flow.mk views ET_VARIANT=east_base
ET_VT_TWINS=1`` wrote all twelve files from 06:37 to 06:51 on 2026-12-25
(14 min 9 s), with the lines above but for ``views: SPEF nets 164086``.
This revision ended SIGNOFF PASS, so these are the views of the signed-off
base of the present RTL.

On ECO 1 (``east_eco1``, after its setup swap, ``runs/eco.rst``),
``make -f flow/flow.mk views ET_VARIANT=east_eco1`` with the twins'
libraries (then named ``ET_SLVT=1``, now ``ET_VT_TWINS=1``; views of an
ECO revision now stop on any cell without a model at the corner) wrote all
twelve files from 15:04 to 15:19 on 2026-12-23 (14 min 46 s, largest
resident set 6,209,848 kB), with the base's lines but for ``views: SPEF
nets 163367``. That layout was later found to be wrong (``runs/eco.rst``,
Sign-off of ECO 1), and ECO 1 was built again. On the rebuilt layout the
same command wrote all twelve files again from 21:28 to 21:47 on
2026-12-23 (19 min 15 s beside the revision's sign-off run at ``-j 6``,
largest resident set 6,212,904 kB), with the base's lines but for
``views: SPEF nets 163403``. The ECO 2 views come after its rebuild.
