First placement of the full design
==================================

The 16-lane netlist (161,386 cells) was taken through floorplan and
timing- and routability-driven global placement in the ``flank``
arrangement, on a trial outline of 298.08 x 371.52 um (``make outline``
later gave 311.04 x 388.80 um for 46%, which the flow now uses). The
placement report (``flow/place_report.tcl``) was read at the slow corner
with placement parasitics.

.. image:: place_trial.png
   :width: 420

Macros are blue. The lanes (dark orange), the requantization units (yellow)
and the rest of the CNN engine (light orange) fill the south-west between
the weight macros; the statistics unit (green) runs along the south arm to
the notch; the solver (purple) sits at the inside corner and in the east
end of the south arm; the input side (brown) and the settings (light green)
lie in the west arm below the row-store macros.

.. code-block:: text

   worst slack max -289.1
   worst slack min -8.3
   tns max -223170.0
   [INFO GPL-1005] Routability final weighted congestion: 1.1257
   [INFO GPL-1014] Final placement area: 24065.82 (+6.12%)
   Took 2239 seconds: global_placement -density 0.62 ... -routability_driven -timing_driven

Of 2,315 failing endpoints, grouped by the unit they start in and end at:

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - endpoints
     - path
   * - -289
     - 1,116
     - output writer to the SRAM pins, through the arbitration in
       ``cnn_memories``
   * - -259
     - 52
     - fetch unit to the SRAM address pins
   * - -220
     - 2
     - packet registers to ``scan_out`` through the chain ends (500 ps
       budget in ``func``)
   * - -187
     - 801
     - fetch unit to the stem-feed column registers
   * - -183
     - 256
     - read-data select in ``cnn_memories`` to the window registers
   * - -111
     - 41
     - inside the fetch unit
   * - -89
     - 4
     - fetch unit to the sequencer
   * - -69
     - 39
     - inside the pupil sums (addend to the 56-bit ring)
   * - -5 to -1
     - 4
     - requantization and solver

Cause. The row-store macros in the west arm are up to 250 um from the
lanes, and the SRAM inputs were driven through arbitration logic from
control flops in the output writer and the fetch unit, so those paths spent
200 to 400 ps in wires and buffers. The read data came back through a wide
select straight into the window and stem-feed registers. High-fanout
control from the fetch unit to the stem feed was not registered.

Fix. Every SRAM input is to come from a flop of its own beside its macro,
and the read data from a registered select, with the engine's read and
write latencies shifted uniformly; the fetch unit's fan-out to the stem
feed is registered. The pupil sums' 56-bit ring adds in two 28-bit halves
(the unit alone went from -98 ps to +120 ps at synthesis). The ``func``
bound of the scan ports is 100 ps. The rerun of placement with these fixes
is the next record.

Not judged at this stage: the slew and capacitance limits (the
``scan_enable`` net and the register file's scan enables are not yet
buffered, which repair after placement does), hold (-8.3 ps at the fast
corner before any hold repair), and routing. The global placement at this
size took 37 minutes; CI runs it without the timing- and
routability-driven passes.
