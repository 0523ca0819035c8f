Third pass: the fixed outline to GDS
====================================

The layout of the fixed 315.36 x 388.80 um outline, with the project's own
clock distribution and the grid of M7, M8 and M9 straps, was built from the
floorplan with the committed flow (RTL of ``54d6e9a``, flow of ``afb4faf``).
Its tree and global route are recorded in :doc:`clock` (skew 50.2 ps at SS,
0 overflow, setup -38.8 ps at global route). This record covers the
detailed route, fill, the final step and GDS, which ran as
``make -f flow/flow.mk route_from_grt finish_from_route gds_from_final``
with the router at ``FLOW_ROUTE_CORES=10``.

Detailed route
--------------

.. list-table:: the router's iterations (``5_2_route.log``)
   :header-rows: 1

   * - iteration
     - violations after it
     - elapsed
     - peak memory
   * - pin access and track assignment
     - \-
     - 0:14
     - 5.2 GB
   * - 0
     - 55,770
     - 1:15
     - 46.6 GB
   * - 1
     - 7,070
     - 1:28
     - 47.1 GB
   * - 2
     - 4,608
     - 0:57
     - 47.1 GB
   * - 3
     - 126
     - 0:27
     - 47.1 GB
   * - 4
     - 0
     - 0:03
     - 47.1 GB

The router took 4 h 10 min, and the whole command 4 h 32 min with a
resident peak of 48.3 GB (``/usr/bin/time``). At 10 threads the router's
memory reached the machine's 47 GB, and up to 1.5 GB went to swap from the
first iteration on. The first two iterations ran about 40% longer than on
the second pass at 14 threads. It ended with 0 violations, 1,212,537 um of
wire and 1,768,835 vias, against 1,208,442 um on the second pass. The first
iteration's markers are again mostly on M2 (19,398 end-of-line keep-outs,
10,770 rechecks and 4,589 shorts of 55,770), from pin access, as on the
second pass (:doc:`pass2`).

A trial global route with an M2 layer adjustment of 0.5, which ended with
no message after pin access in the last session, ran beside other jobs.
With the router alone at 46 to 47 GB here, that end was most likely the
memory limit, which the log cannot show.

Router memory
-------------

The machine now has no swap, and at 10 threads the router needed about
49.8 GB (48.3 GB resident and 1.5 GB in swap), so the pinned count does not
fit its 47 GB. Fewer threads will not fix this. The peak hardly changed
between 14 threads (second pass) and 10 (this pass), and the router's
source explains why. The source read is the OpenROAD repository's
``src/drt`` as indexed publicly (``FlexDR.cpp`` at ``00a9ade8``,
``FlexDR_init.cpp`` at ``42ec9575``), not the installed 26Q2 build, and
nothing was measured. ``FlexDR::optimizationFlow`` builds every worker of
an iteration first and runs them in batches of up to 1,024 (``BATCHSIZE``,
a constant). A worker frees its routing grid when it ends, but keeps its
design-rule checker, its nets and its best markers until the whole batch
has been written back (``endWorkersBatch``). The held memory therefore
grows with the number of 7 x 7 gcell workers in a batch, and the thread
count only sets the part that is freed. Neither ``-droute_end_iter``,
``-min_access_points`` nor the layer range changes the batches. The
option left is a smaller first-iteration worker through
``-single_step_dr`` and ``drt::step_dr``, which has not been tried. The
markers themselves are small beside the held workers. Until a smaller
worker is tried on a global-route database, ``FLOW_ROUTE_CORES`` stays at
10.

The fourth pass (:doc:`pass4`) measured it. The held workers come to 38
to 39 GB in a batch, and a smaller worker lowered that only a little. What
pushed the router past the machine was the C library's allocator, which
kept the memory that finished workers had freed (39.8 GB resident between
iterations). With jemalloc the route peaked at 44.8 GB and finished.

Net names in the parasitics
---------------------------

The final step's first reading of its own extraction gave WNS -70.3 ps and
hold -42.0 ps, with over 1,000 warnings of this kind:

.. code-block:: text

   [WARNING STA-1652] .../6_final.spef line 624079, pin clk_balance_381:8 not found.

``flow/clock_plan.tcl`` and ``flow/clock_balance.tcl`` give each buffer that
they insert and its output net one name (``clk_core_se_1``,
``clk_core_pad_21``, ``clk_balance_381``). In the SPEF an internal node of
such a net, ``clk_balance_381:8``, then reads as pin ``8`` of the buffer, so
those clock nets lost their parasitics. The sign-off run's own extraction
showed the same warnings. The final step (``flow/final_report.tcl``) now
renames every net that shares its name with an instance before anything is
written, and fails if the new name is taken. On this layout it renamed
640 nets, and the warnings went.

Final step
----------

The flow's final step reads one extraction for both of its corners, so
its figures are a first reading, not sign-off's:

.. code-block:: text

   final_report: renamed 640 nets that share a name with an instance
   final_report: deleted 0 routing obstructions, kept 30 of the notch
   worst slack max -18.1
   worst slack min -10.6
   tns max -215.4

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - final step, names clashing
     - final step, nets renamed
   * - setup WNS
     - -38.8 ps
     - -70.3 ps
     - -18.1 ps
   * - setup TNS
     - \-
     - -2.99 ns
     - -0.22 ns
   * - hold
     - +7.4 ps
     - -42.0 ps
     - -10.6 ps

Its slew report lists 56 pins over the 320 ps limit, the worst 378.8 ps on
``u_settings/_12568_/C``, all in ``u_settings``, ``u_fit/u_regfile``,
``u_cnn/u_parameters``, ``u_cnn/u_window`` and ``u_cnn/u_weight``.
The final database holds 459,188 instances, of which 285,884 are filler and decap
cells. ``runs/layout.png`` (``make layout_picture``) shows the layout by
unit with its pins.

Sign-off reading
----------------

``signoff run signoff/eye_tracker.toml --only slack,clocks,electrical -j 12``
on the renamed layout at commit ``67fda3e`` (signoff 1.6d). ``slack`` and
``electrical`` each took about 22 minutes and ``clocks`` 32. Every clock
skew and port-register item passed:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 1325 s
           fail slew/func/SS: 56 pins over; worst u_settings/_12568_/C 0.3788 ns (at most 0.32)
           fail slew/func/TT: 37 pins over; worst u_settings/_12568_/C 0.3451 ns (at most 0.32)
           fail slew/func/FF: 37 pins over; worst u_settings/_12568_/C 0.3443 ns (at most 0.32)
   FAIL  slack        39 of 44 items passed, 1328 s
           fail pending/hold/*/SS: nothing fails under the pending row eye_tracker:slack:hold/*/SS: remove the row
           fail pending/hold/*/TT: nothing fails under the pending row eye_tracker:slack:hold/*/TT: remove the row
           fail setup/func/SS: -0.01813 ns (at least 0), u_fit/state[1]$_SDFFE_PP0P_/QN to
             u_fit/operand_a[27]$_SDFFE_PP0P_/D; 28 of 49981 endpoints miss, by 0.2154 ns in all
           fail hold/func/FF: -0.006988 ns (at least 0), u_config/weight_write_data[243]$_SDFF_PP0_/QN to
             u_cnn/u_memories/u_wgta/u_macro/wd_in[243]; 85 of 49964 endpoints miss, by 0.1572 ns in all

   OPEN  clocks       14 of 16 items passed, 1907 s
           fail slew/func/TT: 80.623 ps (at most 60), u_cnn/u_parameters/deep_entry[0][263]$_DFFE_PP_/CLK;
             13 of 23889 pins over

The two hold rows of ``signoff/pending`` were removed, and the others now
carry these figures.

.. list-table::
   :header-rows: 1

   * - item
     - first pass (signed, ``8263f78``)
     - third pass
   * - setup, func, SS
     - -32.9 ps, 161 endpoints, -2.18 ns
     - -18.1 ps, 28 endpoints, -0.22 ns
   * - hold, SS / TT / FF
     - -29.3 / -1.7 / -14.3 ps
     - met / met / -7.0 ps (85 endpoints)
   * - slew over 320 ps, SS / TT / FF
     - 64 / 42 / 68 pins
     - 56 / 37 / 37 pins
   * - clock slew at TT over 60 ps
     - 2 pins, worst 74.5 ps
     - 13 pins, worst 80.6 ps

ECO readiness
-------------

``make eco_readiness`` with the sign-off run's SS extraction passed:

.. code-block:: text

   eco_readiness: fullest clock leaf 32 sinks
   eco_readiness: boundary free 2921.0 um2 of 6957.9 um2 within 10.0 um, twice the ECO's 84 cells need 23.6 um2
   eco_readiness: boundary worst setup slack 152.4 ps at u_stats/u_boundary/_402_/Y
   eco_readiness: rounding_0 worst setup slack 565.5 ps at u_cnn/g_requant[0].u_requant/u_round/_43_/Y
   eco_readiness: rounding_1 worst setup slack 584.3 ps at u_cnn/g_requant[1].u_requant/u_round/_43_/Y
   eco_readiness: rounding_0 27 clock leaves in the window, 27 with fewer than 32 sinks
   eco_readiness: pass

Not run
-------

The whole sign-off run on this layout (``ir``, ``drc``, ``lvs``, ``equiv``,
the gate-level runs and the rest), ``make final_checks``, the hand-off
views and the ECO layouts' detailed route had not run when this record was
written. A first run of slack, clocks and electrical
on the layout before the rename was stopped, since its timing read the same
broken parasitics.
