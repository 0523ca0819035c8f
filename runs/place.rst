Placement after the SRAM interface fixes
========================================

The RTL of commit ``80f13a7`` (every row-store input from a flop beside its
macro, the registered read select, the split pupil-sums ring) was
synthesized at 16 lanes and taken through floorplan and timing-driven global
placement on the frozen outline of 311.04 x 388.80 um in the ``flank``
arrangement, with the routability-driven pass off to halve the run time
(``make place_from_synth`` with ``GPL_ROUTABILITY_DRIVEN=0``). The placement
report was read at the slow corner with placement parasitics.

.. image:: place.png
   :width: 420

.. code-block:: text

   worst slack max -114.4
   worst slack min -17.4
   tns max -8340.5
   [INFO GPL-1001] Global placement finished at iteration 427
   [INFO GPL-1014] Final placement area: 23753.30 (+3.10%)
   Took 2047 seconds: global_placement -density 0.62 ... -timing_driven

.. list-table:: failing endpoints before and after
   :header-rows: 1

   * - path
     - first placement (ps, endpoints)
     - this run (ps, endpoints)
   * - output writer to the SRAM pins
     - -289, 1,116
     - met
   * - fetch unit to the SRAM address pins and arbitration
     - -259, 52
     - -31, 6
   * - fetch unit to the stem feed
     - -187, 801
     - met
   * - read-data select to the window registers
     - -183, 256
     - met
   * - inside the fetch unit (request and grant loop)
     - -111, 41
     - -114, 107
   * - solver operand registers and adder
     - -2, 2
     - -13, 30
   * - inside the pupil sums
     - -69, 39
     - -8, 7
   * - packet registers to ``scan_out``
     - -220, 2
     - met
   * - all
     - -289, 2,315
     - -114, 146

The SRAM interface paths closed. The worst path now runs from the fetch
unit's registered head pass through about twenty levels of request logic
into the arbitration and back as the grant. Commit ``54d6e9a`` plans the
next request a cycle ahead, so that the port and the issue come from flops
(the fetch unit with the arbitration went from +144 to +331 ps alone). Its
placement has not been run yet, so the -50 ps bound is not shown met. Commit
``36889f2`` split the requantization multiply, which was the worst path at
the floorplan with ideal wires (-66 ps) and no longer appears here.

Not judged at this stage: slew and capacitance (the ``scan_enable`` net to
23,000 scan-enable pins is still unbuffered, which also makes the ``shift``
report meaningless here, -75 ns), hold (-17.4 ps at the fast corner before
hold repair) and routing congestion (the routability pass was off).
