First full pass to GDS
======================

The RTL of commit ``54d6e9a`` (unchanged since, synthesized at ``1f48890``)
was taken in arrangement ``east`` from its placement through the clock
tree, global and detailed routing, fill and GDS, and the whole sign-off run
was made on the result. The stages ran from each other's saved databases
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
