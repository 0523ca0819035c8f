First full pass to GDS
======================

The RTL of commit ``54d6e9a`` (unchanged since, synthesized at ``1f48890``)
was taken in arrangement ``east`` from its placement through the clock tree
and global route into detailed routing. Fill, GDS and the whole sign-off run
are still to come (see the last section). The stages ran from each other's
saved databases
(``make cts_from_place``, ``cts_resume``, ``grt_from_cts``,
``route_from_grt``, ``finish_from_route``, ``gds_from_final``), with the
flow scripts of commit ``0a75207`` and the pin change described below.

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
iteration 1, because it could not end in the time left, so there is no
routed database, GDS or sign-off run of this pass yet.

Next
----

* Finish the detailed route and run ``make finish_from_route``,
  ``make gds_from_final`` and then ``signoff run signoff/eye_tracker.toml``
  with the project's own checks (``make -k final_checks``), recording each
  failing check in ``signoff/pending``.
* Close setup after the route. The global route read -76.8 ps inside the
  argmax unit, behind a clock gate, so the gated subtrees need balancing
  against the register tree (219 ps of skew at the slow corner) before
  repair can close it.
* Bring the 14 port registers within 50 ps of the mean, and feed the weight
  macros' clocks from the register tree rather than the clock gates' tree.
* The packing drawing ``doc/floorplan_packing.svg`` still shows arrangement
  ``flank`` with the gaze pins on two notch edges.
