Timing ECO on the third pass (cut off)
=====================================

The base revision is the routed third pass (``east``, :doc:`pass3`) after
the timing ECO stage, written as the variant ``east_base``. The stage ran as
``make -f flow/flow.mk eco_from_final`` with ``ET_ECO_SPEF`` set to the
parasitics of the sign-off reading of the third pass (SS, TT and FF SPEF
from ``signoff run --only slack,clocks,electrical``), with the flow of
``45ab1eb`` and the change of the repair's estimates described below. The
router ran at 10 threads. The lines below were read from the stage's log
before the machine was replaced. The log and the databases are lost with
it, and the run was cut off in the detailed route, so no ``east_base``
layout exists and none of these figures has been confirmed by extraction
or by the sign-off tool.

Steps
-----

The stage reads the routed database with the sign-off parasitics and
repairs in this order.

#. Clock sinks more than 40 um from their leaf buffer move to the nearest
   leaf of the same clock root (44 sinks). A leaf left without sinks is
   removed (one, ``clkbuf_3_4__f_u_config/hold_clk_sw_11``).
#. Useful skew (``flow/eco_skew.tcl``). A leaf whose registers capture
   failing setup paths gets a BUFx12f in front of it, where the setup slack
   out of its registers covers the delay and the hold slack into them stays
   above -25 ps. Leaves with macro, clock-gate or buffer sinks are skipped.
   Ten leaves were delayed by 13.8 to 16.1 ps each: the leaves of the
   ``u_fit`` solver clock in the south-east, leaves 11 and 12 of
   ``clk_core_tap_nw_10`` and leaf 73 of ``clk_core_tap_sw_11``.
#. ``repair_design`` with 10% slew and capacitance margins, setup repair,
   then hold repair.
#. Legalization of the changed cells alone, with every other cell locked,
   then incremental global and detailed route, fill, the final report and
   GDS.

.. code-block:: text

   eco_timing: before repair                 setup -18.1 ps  hold -7.0 ps   TNS -215.4 ps
   eco_timing: after useful skew             setup  -5.6 ps  hold -22.9 ps  TNS  -20.8 ps
   repair_design                             4 buffers on 3 nets
   setup repair                              no violations left to repair
   hold repair                               232 endpoints, 59 hold buffers
   eco_timing: after repair, new wires estimated from placement
                                             setup  +0.1 ps  hold +5.0 ps   TNS    0.0 ps
   322 instances added, resized or moved, 1 removed, 654 nets to route again

.. list-table:: the stage's own estimate, SS setup and FF hold
   :header-rows: 1

   * - figure
     - routed third pass
     - after useful skew
     - after repair
   * - setup WNS (ps)
     - -18.1
     - -5.6
     - +0.1
   * - setup TNS (ps)
     - -215.4
     - -20.8
     - 0.0
   * - hold WNS (ps)
     - -7.0
     - -22.9
     - +5.0

The skew step took the worst path of the third pass, from ``u_fit/state[1]``
(north-west leaf, clock arrival 530 ps) to ``u_fit/operand_a[27]`` (a
south-east copy of the solver's clock gate, 447 ps), whose 84 ps of skew
between the arms is the cause of the setup miss. The hold it costs is
repaired after it.

Faults met on the way
---------------------

Four earlier tries of the stage stopped, each at a fault now avoided in
``flow/eco_timing.tcl`` or ``flow/eco_skew.tcl``.

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - fix
   * - ``DRT-0222`` in the detailed route
     - a leaf buffer that the regrouping had emptied kept its net
     - emptied clock buffers are removed, repeated until none is left
   * - SIGFPE in ``insert_buffer``
     - the skew buffers were legalized after ``remove_fillers``, in the
       legalizer's macro check
     - the skew step runs before ``remove_fillers``
   * - ``RSZ-0074`` in ``repair_design``
     - estimates from a fresh full global route, which reached one pin of a
       two-pin net
     - no full global route: ``global_route -start_incremental``,
       ``estimate_parasitics -placement``, then the sign-off SPEF, so only
       changed nets are estimated
   * - worst slack -1112 ps at ``clkload884/Y`` after ``insert_buffer``
     - stale delays on the buffered leaf
     - ``sta::delays_invalid`` after each inserted buffer

Not checked
-----------

Hold in the ``shift`` mode at the scan inputs of the ten delayed leaves is
not checked by the stage. The figures above are estimates on the stage's
own corners (slow and fast). The detailed route of 654 nets, fill, the
final step, GDS and every sign-off check of ``east_base`` have not run.
