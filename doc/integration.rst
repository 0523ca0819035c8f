Integration
===========

``eye_tracker`` is one flat hard block in ASAP7 on the logic die under the
eye sensor, one per camera. It is L-shaped, with its northeast quarter
notched out for the CSI-2 transmitter, and its signal routing stays on M1 to
M7. M8 and M9 carry its power grid, so no chip signal may cross the block.
The outline and pin positions are in :doc:`floorplan`. The pixel pins and
``clk_pixel`` are on the west edge, the gaze pins on the two notch edges near
the inside corner, and the test pins on the south edge. Port behaviour and
port timing are in :doc:`interface`.

Pins
----

Every signal pin is a 0.48 um stub on the die edge, on M4 on vertical edges
and on M5 on horizontal ones, centred on a routing track. ``gaze_tdata`` is
split over the notch's south and west edges. The table is written by
``scripts/pin_list.tcl`` from the database named in its first line (``make
pin_list`` runs it on the routed layout). Pins are fixed at the floorplan,
and the ECO revisions keep every pin where it is.

.. include:: pins.inc

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - ``func``
     - ``shift``
     - used by
   * - ``clk_core``
     - chip clock generator, shared with the transmitter's stream interface
     - 1.0 GHz
     - 100 MHz
     - everything but the pixel capture and the FIFO's write side
   * - ``clk_pixel``
     - sensor readout, forwarded beside the pixel stream
     - 62.5 MHz
     - 100 MHz
     - pixel capture, FIFO write side, scan chain 8

The two clocks have no phase or frequency relation, and the block assumes
none. Every crossing goes through the input FIFO's Gray-coded pointers or a
two-flop synchronizer. The constraints bound each crossing to 1.0 ns with no
hold check, and the chip's constraints must treat the two clocks the same
way. The engine needs 16 core cycles for each pixel word, so ``clk_core``
must run at least 16 times as fast as the pixel words arrive. Otherwise
input is lost, which the packets report in status bit 10.

The gaze ports are timed against the mean arrival of ``clk_core`` at the
block's registers. The transmitter's stream registers must therefore be
clocked at that arrival, which the sign-off figure ``clock_latency_ns`` and
the Liberty view of the block give.

Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer inside the block, so the chip's reset controller may drive them
from any clock. Their minimum lengths and what each does alone are in
:doc:`interface`, section Resets. Both clocks must run while either reset is
low, because every flop outside the synchronizers resets synchronously.

The transmitter's input must be reset with ``rst_core_n``. A core reset cuts
a packet in flight without ``gaze_tlast``, and only a transmitter reset at
the same time discards the partial packet. The readout's frame timing is not
reset by either input, and after a reset the engine waits for the next frame
start or frame-end marker on its own.

Power
-----

The block has one supply (``VDD`` and ``VSS``) at 0.70 V typical (0.63 V at
the slow corner and 0.77 V at the fast corner). The grid has M1 and M2
rails, M5 straps over the macros and straps on M8 and M9 (see
:doc:`floorplan`).

Feed points
~~~~~~~~~~~

The chip feeds the block through supply bumps over it, landing on the M9
straps. Each rail's bumps stand on a 50 um square grid, and the two grids are
interleaved with an offset of 25 um in both directions.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres, in um from the die's lower-left corner
   * - ``VDD``
     - ``(25 + 50 i, 25 + 50 j)``
   * - ``VSS``
     - ``(50 + 50 i, 50 + 50 j)``

Bumps that fall in the notch or outside the die belong to the chip. Every
other bump is one feed point, on the M9 strap of its own rail under the bump
centre. The sign-off power check takes its sources at these points, so the
static drop that it reports runs from the bumps to the cells' supply pins.

IR drop
~~~~~~~

The requirements allow 3% static drop per rail, and the drops of the block
and the chip add. The budget is split as follows.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - covers
   * - block
     - 2.0% (14 mV at 0.70 V)
     - from the feed points through M9 to M1 and every macro supply pin
   * - chip
     - 1.0% (7 mV at 0.70 V)
     - package, bumps and any supply shared with neighbouring blocks

The block's sign-off holds its drop to the 2.0% share, at the typical corner
and at the power of the workload run.

Power estimate
~~~~~~~~~~~~~~

The sign-off power check runs the testbench's ``workload`` run on the final
netlist with extracted parasitics at the typical corner, with ``clk_core``
at 1.0 GHz. Fixed figures from the requirements stand for the macros: 1.2 mW
for each 256x256, 0.8 mW for each 256x128 and 0.5 mW for each 16 Kb macro.

.. list-table::
   :header-rows: 1

   * - part
     - power
     - source
   * - macros, fixed figures (2 x 1.2, 4 x 0.8, 6 x 0.5 mW)
     - 8.6 mW
     - ``power.macro_mw`` of the limits
   * - macros, their Liberty views (about 2.8 mW each)
     - 34.4 mW
     - ``power/instances.tsv`` of the sign-off run, the twelve macro rows
   * - standard cells and clock tree
     - 26.3 mW
     - the other rows of ``power/instances.tsv``
   * - block
     - 69.33 mW
     - ``power_mw`` (``clock_power_mw`` 11.6 mW of it)

The figures come from the whole sign-off run on the base revision
``east_base`` of the earlier RTL ``078858e`` (``runs/mend.rst``, flow of
``998229e``), the last one signed off. No sign-off run has read a layout of
the frozen RTL yet, so its power is not known. The
tool's ``macro_power_mw`` (42.98 mW) is the sum of the macros' Liberty
power and the fixed figures, as the instance table adds up to 60.73 mW
without the fixed figures. The macros' Liberty views are typical-only estimates. Whether
the fixed figures should stand in place of the Liberty power rather than
beside it was not settled here; without them the block reads 60.73 mW.
The workload's frames are shorter than a full 400-line frame, so its figure
is an average over that run and not over a full frame.

Revisions
---------

The block is delivered in three revisions. The base is built from the
frozen RTL, and each ECO revision is built from the base's routed database,
so either ECO can ship without the other.

.. list-table::
   :header-rows: 1

   * - revision
     - flow variant
     - function
     - rebuilt by
     - sign-off configuration
   * - base
     - ``east_base``
     - the frozen RTL (commit ``a2e9904``)
     - ``make base``: the layout ``east`` (``make layout``), the sign-off
       run's extraction of it, then the timing ECO stage, a second detailed
       route and the threshold-voltage swap stage
       (``make -f flow/flow.mk eco_from_final``)
     - ``signoff/eye_tracker.toml``
   * - ECO 1
     - ``east_eco1``
     - a pupil boundary point with a glint pixel one or two pixels away on
       its own row is dropped from the ellipse sums
     - ``make -f flow/flow.mk eco1_from_base`` on the routed base
     - ``signoff/eye_tracker_eco1.toml``
   * - ECO 2
     - ``east_eco2``
     - requantization rounds half to even in place of half up
     - ``make -f flow/flow.mk eco2_from_base`` on the routed base
     - ``signoff/eye_tracker_eco2.toml``

The exact rules of both changes, with their edge cases, are in
``eco/README.rst`` and go into the specification with each ECO's patch.
Ports, pins, the outline, the macros, the power grid and the clock tree are
the same in all three revisions, so the chip's floorplan and power plan do
not change between them. The netlists and timing views differ, and the
chip must read the views of the revision that it builds.

Hand-off views
--------------

The block is handed over in three revisions: the base layout (flow variant
``east_base``) and the two functional ECO layouts (``east_eco1`` and
``east_eco2``). ``make views`` writes the views of one variant
(``ET_VARIANT``; give ``ET_VARIANT=east_base`` for the base revision) into
``build/views/VARIANT/``, and ``make views_all`` does so for all three. Every view is made from the
variant's routed database ``6_final.odb`` or copied from its results, and the
target fails when a step does not finish, a check in it fails, or a file is
missing or empty.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - GDS
     - ``eye_tracker.gds``
     - copy of the flow's ``6_final.gds``
   * - LEF
     - ``eye_tracker.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with every obstruction
       cut back to the L-shaped outline
   * - netlist
     - ``eye_tracker.v``
     - ``write_verilog`` without physical-only cells, for timing and
       simulation
   * - netlist for LVS
     - ``eye_tracker_physical.v``
     - ``write_verilog -include_pwr_gnd`` with taps, fillers and decaps
   * - SPEF
     - ``eye_tracker_SS.spef``, ``eye_tracker_TT.spef``,
       ``eye_tracker_FF.spef``
     - one OpenRCX extraction with the kit's ``rcx_patterns.rules``
   * - SDC
     - ``eye_tracker_func.sdc``, ``eye_tracker_shift.sdc``
     - the mode's constraints read on the routed layout with propagated
       clocks and written back by ``write_sdc``
   * - Liberty
     - ``eye_tracker_SS.lib``, ``eye_tracker_TT.lib``,
       ``eye_tracker_FF.lib``
     - ``write_timing_model`` in a session that loads only its own corner,
       from the ``func`` constraints without input driving cells

The Liberty views are written at the SS, TT and FF corners of the kit, as
libraries ``eye_tracker_SS``, ``eye_tracker_TT`` and ``eye_tracker_FF``
with one cell ``eye_tracker``. Each is written in an
OpenROAD session of its own, because with several corners loaded the fast
view takes the slow clock-to-output. The ``set_driving_cell`` line is left
out of the constraints for them, because ``write_timing_model`` would count
the driving cell into every arc, the clock input's included. The SRAM
macros have only a typical view, which every corner uses with the 10%
derate of the constraints, so every arc through an SRAM is an estimate.

The mode constraints time the gaze and scan ports against the mean clock
arrival at the block's registers. The written SDC names the register whose
arrival is nearest that mean across the three corners as the ``-reference_pin``
of each such port delay, and holds plain numbers for everything else. It
refers to no procedure outside the file, and it must be read with the
netlist of the same revision, because the reference pin can differ between
revisions. Each mode is read in an OpenROAD session of its own.

The kit has one set of extraction rules, so the three SPEF files are the
same extraction under three names.

The abstract's ``SIZE`` is the bounding box of the outline, and it has one
``PIN`` for each port of the block. Both are checked when the view is
written. OpenROAD keeps obstructions over the notch, and the
abstract bloats every occupied layer to the bounding box. The obstructions
are therefore cut back to the outline, which leaves the notch free on every
layer, although the macro's bounding box still covers it. The kit has
no GDS for the SRAM macros, so their layout must be supplied or waived at
the chip level.

Scan
----

The chains, their clocks and the port settings of ``shift`` are given in
:doc:`interface`, sections Modes and Test ports. The chains are stitched by
location after global placement, and their lengths come from that step. A
chip test controller drives the block in ``shift`` only. Capture is not a
timed mode of this block, and in ``func`` both test inputs must be held
low.

SRAM views
----------

The SRAM macros (``fakeram_256x64``, ``fakeram_256x128``,
``fakeram7_64x256`` and ``fakeram7_256x256``) have only typical timing
views: 218 ps clock to output and 50 ps setup and hold, at 0.70 V and 25 C.
The constraints derate them by 10% at every corner. Every timing figure on
an SRAM path is therefore an estimate, as are the macro power figures above.
Their simulation models are in ``tb/models/``. The kit ships no model for
``fakeram7_64x256``, so that one is the project's own.
