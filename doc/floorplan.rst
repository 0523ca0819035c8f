Floorplan
=========

The block is an L: a rectangle of 315.36 x 388.80 um with its northeast
quarter (157.68 x 194.40 um) removed for the CSI-2 transmitter. The core is
the die inset by 2.16 um on every edge, including the two notch edges. The
compute array sits in the southwest quarter against the inside corner, the
row stores stand in paired columns in the west arm, and the L3 stores and one
weight store stand in the south arm, so that every store faces the array with
its pin edge. The floorplan is built by ``flow/floorplan.tcl``, which finds
the die, the macros and the ports by query and places them from the rules
below. The drawing in `Packing`_ is written from the floorplan database by
``flow/draw_floorplan.tcl``.

.. list-table:: outline
   :header-rows: 1

   * - item
     - value
   * - die bounding box
     - 315.36 x 388.80 um (122,612 um\ :sup:`2`)
   * - notch
     - x above 157.68 um and y above 194.40 um
   * - core margin
     - 2.16 um on every edge
   * - core area (L)
     - 88,936 um\ :sup:`2`
   * - macro area
     - 17,979 um\ :sup:`2` (twelve macros)
   * - standard cells at the floorplan
     - 23,365 um\ :sup:`2` (netlist of ``a2e9904``, scan flops, taps and
       end caps)
   * - utilization at the floorplan
     - 46.49%

Outline
-------

The utilization target is 46% of cells and macros over the L-shaped core at
the floorplan, with scan flops and tap cells counted. Until the full RTL is
synthesized the cell area is an estimate for 50,000 cells. A fifth of them
are taken to be flops, each an ``SDFHx1`` of 0.3645 um\ :sup:`2` after the
scan swap (3,645 um\ :sup:`2`). The other 40,000 are taken at
0.0945 um\ :sup:`2`, the mean combinational cell of a trial netlist of MAC
lanes (113,056 cells) mapped with this flow's settings (3,780 um\
:sup:`2`). The taps and end caps of the cut rows add 7,879 cells of
0.029 um\ :sup:`2` (230 um\ :sup:`2`). With the macros this gives
25,634 um\ :sup:`2`, so the L-shaped core must be near 55,700 um\ :sup:`2`.

The packing below sets the smallest box that holds the macros with their
channels. Its west part must be 111.16 um wide and its south arm 137.52 um
tall (core dimensions), which gives a box of 230.96 x 283.68 um, an aspect
ratio (height over width) of 1.228 and an L-shaped core of 46,934 um\
:sup:`2` (54.6% with the estimate). The box is scaled at that aspect ratio
until the core reaches the target, by a factor of 1.088 to 251.2 x 308.5 um,
and each half-size is rounded to the 2.16 um grid (58 and 72 steps). The
notch stays exactly a quarter of the box. A box of the rounded height one
step lower (306.72 um) would give 46.5%, so the taller one is kept.

For a core of width ``W - 4.32`` and height ``H - 4.32`` the L-shaped area is
``(W - 4.32)(H - 4.32) - (W / 2)(H / 2)``. At the first synthesis of the full
RTL the measured cell area replaces the estimate. ``make outline`` runs
``flow/outline.tcl`` on the synthesized netlist: it grows every plain flop to
its scan twin, counts taps and end caps at 0.414% of the core, scales the
smallest box at its aspect ratio and prints the ``DIE_AREA`` and
``CORE_AREA`` that come nearest 46%. These are copied into
``flow/config.mk``, and the outline is then frozen. On the first synthesis
of the 16-lane netlist it found the core must be 87,481 um\ :sup:`2`,
1.357 times the smallest packing, which gives the box in the table above.
The estimate for 50,000 cells had given 250.56 x 311.04 um.

The outline was frozen with the RTL. The specification's limits hold the
bounding box between 122,000 and 122,612 um\ :sup:`2`. ``ET_DIE_BOX`` in
``flow/config.mk`` states the box, and the floorplan check fails a database
whose box or notch differs from it, or whose utilization at the floorplan
lies more than 0.5 points from 46%. The utilization in the table is that
check's figure on the floorplan of the frozen netlist.

Packing
-------

.. figure:: floorplan_packing.svg

   Arrangement ``east``, the kept one (drawn by ``make -f flow/flow.mk
   floorplan_drawing`` from the floorplan database of the frozen netlist).
   Macro pin edges are red, channels with soft blockages blue with their
   width and vertical track count, ports green.

Every macro has its signal pins on its west edge on M4 and blocks M1 to M4.
Macros therefore keep R0 (pins west) or MY (pins east), and each one faces
its pins to the logic or the channel that it serves.

.. list-table:: macros
   :header-rows: 1

   * - macro
     - size (um)
     - signal pins
     - instances
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 138
     - ``u_raw``, ``u_l1a``, ``u_l1b``
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 266
     - ``u_skipa``, ``u_skipb``, ``u_l2a``, ``u_l2b``
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 520
     - ``u_l3a``, ``u_l3b``, ``u_l3c``
   * - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 522
     - ``u_wgta``, ``u_wgtb``

A channel must give every pin that faces it its own vertical track on M3,
M5 or M7, at pitches of 36, 48 and 64 nm (64.24 tracks per um). All buses
leave the macros toward the array, so at the channel's mouth every pin of the
channel needs a track. Channel widths are rounded up to 0.54 um. The M5 and
M7 tracks over the macros themselves (609 over a 16.72 um macro, less the
sparse M5 straps) are kept as a reserve for detours and for the buses that
cross the columns.

**West arm.** The seven 16.72 um macros stand in four columns hung from the
north edge, forming two pairs. Each pair faces one north-south channel (left
column MY, right column R0), and the channel carries both columns' buses
south into the array. The short ``u_raw``, ``u_l1a`` and ``u_l1b`` sit at
the south ends of the first three columns, nearest the array and the input
stage. The two pairs stand back to back with a 1.08 um gap. The
input stage (pixel capture, FIFO, frame parser and configuration decoder)
sits in the strip between the west edge and the first column, beside the
pixel pins. A band of standard cells is left between the last column and the
notch edge. The strip and the band are at least 8.64 and 10.8 um wide and
share equally whatever width the box has beyond the smallest packing.

**Array and flanks.** The array region (lanes, window registers,
requantization and argmax) fills the southwest quarter east of ``u_wgta``
and reaches the inside corner, where the west-arm channels and the south-arm
buses meet the window registers. ``u_wgta`` stands at the west edge (MY)
and ``u_wgtb`` at the west end of the south arm (R0), so each 256-bit half
of the weight word enters the array from its own side.

**South arm.** ``u_wgtb`` with ``u_l3a`` above it forms the first column,
4.32 um east of the inside corner, both facing the array. ``u_l3b`` and
``u_l3c`` form a second column (R0) behind a 16.20 um channel. Their buses
run north in that channel and cross the first column on M6, which has 2,081
tracks over it. The statistics unit, the solver and the gaze output fill the
rest of the south arm along the notch's south edge.

.. list-table:: channels (arrangement ``flank``)
   :header-rows: 1

   * - channel
     - pins facing it
     - width needed (um)
     - width placed (um)
     - vertical tracks
   * - west arm, first pair
     - 808 (``u_raw``, ``u_skipa``, ``u_l1a``, ``u_skipb``)
     - 12.96
     - 13.09
     - 840
   * - west arm, second pair
     - 670 (``u_l1b``, ``u_l2a``, ``u_l2b``)
     - 10.80
     - 10.93
     - 701
   * - south arm, second column
     - 1,040 (``u_l3b``, ``u_l3c``)
     - 16.20
     - 16.43
     - 1,055

The placed widths are larger by the snapping of macro origins to a 0.432 um
grid in x and a 2.16 um grid in y. The y grid puts every M4 macro pin on an
M4 track (48 nm) and every macro edge on a row boundary (270 nm). The west
arm has 1,478 signal pins against 1,541 channel tracks. With the L3 stores in
the west arm as well, the design review's case R11 counted 3,038 pins against
at most 2,550 tracks.

The smallest west part is the sum of the input strip (8.64 um), four macros
(66.88 um), both channels (23.76 um), the back-to-back gap (1.08 um) and the
east band (10.80 um), 111.16 um. The smallest south arm is ``u_wgtb``
(84.0 um), the stacking gap rounded to the 2.16 um grid (2.40 um),
``u_l3a`` (46.8 um) and a band of 4.32 um under the notch edge, 137.52 um.

Every channel between macros carries a soft placement blockage, so the
global placer leaves it for the buses. Hold buffers and repair buffers can
still be legalized into it later. Every macro has a halo of 1.08 um (rows are
cut and pdngen keeps its own grid clear there).

Second arrangement
~~~~~~~~~~~~~~~~~~

With ``ET_ARRANGEMENT=east`` both weight macros stand east of the array:
``u_wgta`` takes the second south-arm column (R0, with an 8.64 um channel for
its 522 pins), and ``u_l3b`` and ``u_l3c`` take its place at the west edge
(MY, stacked). The west arm and the first south-arm column are unchanged. The
two arrangements were compared through placement, the clock tree and global
route on the full RTL (``runs/arrangements.rst``); ``east`` is kept and is the
default of ``ET_ARRANGEMENT``. The description of ``flank`` above stays as the
record of the first arrangement.

Pin plan
--------

Ports are placed by ``flow/floorplan.tcl`` as 0.48 um stubs at a pitch of
0.96 um, on M4 on vertical edges and on M5 on horizontal edges. Each stub is
centred on a routing track of its layer (M4 tracks at 0.012 + 0.048k um in
y, M5 tracks at 0.012 + 0.048k um in x), so that the detailed router can
reach it along the track.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - position
   * - pixel stream
     - ``pixel_*``, ``rst_pixel_n``
     - west
     - centred on the south end of the first west-arm column, beside the
       input stage
   * - pixel clock
     - ``clk_pixel``
     - west
     - two pitches (1.92 um) below ``pixel_data[0]``, one slot left free
   * - gaze stream, first half
     - ``gaze_tvalid``, ``gaze_tlast``, ``gaze_tready``,
       ``gaze_tdata[13:0]``
     - notch, south edge
     - from 2.16 um east of the inside corner
   * - gaze stream, second half
     - ``gaze_tdata[31:14]``
     - notch, west edge
     - from 2.16 um north of the inside corner
   * - core clock and controls
     - ``clk_core``, ``rst_core_n``, ``scan_enable``, ``test_mode``
     - south
     - centred under the array
   * - pixel chain
     - ``scan_in[8]``, ``scan_out[8]``
     - south
     - at the west end
   * - core chains
     - ``scan_in[i]``, ``scan_out[i]``, i from 0 to 7
     - south
     - in pairs at the centres of eight equal spans of the south edge, moved
       6 um clear of the clock group

Every gaze pin lies within 40 um of the inside corner, 17 on the notch's
south edge and 18 on its west edge. The stubs on both notch edges end at the
notch's obstruction, which OpenROAD keeps on every layer. An M4 stub off its
track has no planar access, and the detailed router left such stubs on the
notch's west edge unconnected (``runs/route.rst``). The supply pins are the
M9 straps (``VDD`` and ``VSS``).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
     - connection
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
     - M1 to M2
   * - M7
     - vertical straps, VDD and VSS by turns
     - 0.288
     - 6.25 a net
     - M2 to M7, cut pitch 0.078, at most two cuts wide
   * - M8
     - horizontal straps, VDD and VSS interleaved
     - 1.6
     - 8.0 a net
     - M7 to M8, cut pitch 0.078
   * - M9
     - vertical straps, VDD and VSS interleaved, supply pins
     - 1.8
     - 6.25 a net
     - M8 to M9, cut pitch 0.114
   * - M5
     - straps over the macros only
     - 0.216
     - 8.0 a pair
     - M4 to M5, and M5 to M8 with at most two rows of cuts

The M8 straps lie along whole rails of the other net, so the rails cannot
climb to M8 under them. Thin M7 straps take the rails up instead. They
occupy 2 x 0.288 um in 6.25 um of M7 (9.2%), and the via stacks from M2 are
at most two cuts wide to keep the blocked M3 and M5 tracks few. Over the
macros the M5 straps give each 16.72 um macro two pairs and each 33.25 um
macro four, reaching the macros' M4 supply rails, and leave about 91% of
the M5 tracks free for buses. M8 and M9 carry nothing but the grid. Their
straps cover 40% of M8 and 58% of M9.

Sizing
~~~~~~

The grid is sized for the static drop at the power of the sign-off
workload, 68.4 mW at the typical corner, or 97.7 mA on each rail at
0.70 V. The macros draw 43.0 mW of it (their Liberty power plus the fixed
figures of the requirements), 4.7 to 6.1 mA each, and the standard cells
25.4 mW. The bumps (:doc:`integration`, section Feed points) feed 36 points
of ``VDD`` and 30 of ``VSS``, on average 2.7 and 3.3 mA each. The limit is
3% (21 mV), and the block's share of it 2.0% (14 mV). Resistances are the
sign-off check's: 0.401 ohm a square on M7 to M9, 0.463 on M5, 1.268 and
0.832 on M1 and M2, and 17.2, 11.8 and 8.2 ohm a cut on V2 to V3, V4 to V5
and V6 to V7.

A macro's current leaves its M4 pins through its M5 straps and climbs to M8
at the stacks where an M5 strap crosses an M8 strap of its net. A stack has
two rows of three cuts a level (4.7 ohm), since more rows would widen its M6
pad beyond M6.W.2. A 16.72 x 42 um store draws 4.7 mA. With M8 straps
every 25 um a net it had two stacks a net, and on the second pass its
stacks took 10.6 mV and the pins and M5 straps that feed them 9.5 mV. With
M8 straps every 8 um it has ten stacks a net, 0.5 mA and about 2.2 mV each,
and the pins and straps take about 2 mV.

Above M8 the current spreads through the mesh to the feed points. Straps of
one net every P um, of width W, act as a sheet of 0.401 P / W ohm a square
along their direction. M8 every 8 um gives 2.0 ohm a square east to west,
and M9 (1.8 um every 6.25 um) with the M7 straps 1.2 north to south, or 1.55
as an even sheet. With 25 um on both layers it was 4.8, and that part took
20 to 31 mV at the stores on the second pass. A third of it is left, 7 to
10 mV. M9 is the denser layer because every feed point lies on an M9 strap.
At 6.25 um a net a bump lands within 2.3 um of its centre (up to 17.8 um on
the second pass).

A standard cell's current runs along its rail (M1 and M2 in parallel,
28 ohm/um) to the nearest M7 strap of its net, and down a stack of 39 ohm.
In open rows both are small. The busiest stack carries 71 uA and the
average one 4 uA. The cells in the channels between macro columns are the
exception, because the halos cut the M7 straps there. At 12.5 um a net two
SRAM clock buffers (``BUFx12f``, 35 uA each) at the north edge drew their
current over 8.5 um of one rail, 8.2 mV, and through one stack, 2.7 mV.
With M7 every 6.25 um a net the run and the stack current are halved, and
the straps are narrowed to 0.288 um to keep the share of M7.

The estimate for the worst store is then 12 to 14 mV. The sign-off check on
a trial layout with this grid measured 13.3 mV (1.89%) on ``VSS`` at
``u_l3b`` and 12.4 mV (1.76%) on ``VDD`` at an SRAM clock buffer on the
north edge (``runs/ir.rst``).

The M8 offset (6.24 um) puts the 0.58 um gap between the halos of the
stacked stores ``u_l3b`` and ``u_l3c`` at the west edge midway between two
M8 straps. pdngen joins the short M7 straps in that gap with narrow M8
straps of its own, and with 6.25 um a net on M8, or a strap over the gap,
it found no room and stopped (``PDN-0179``). The offset must be checked if
those stores move. The feed points follow the M9 straps, so
``make feed_points`` must write ``signoff/eye_tracker.feed.toml`` again
from the floorplan database whenever the M9 straps change.

The platform gives M8 and M9 no resistance, so ``flow/layer_rc.tcl`` sets
them to 8.4e-3 and 8.9e-3 for the flow's own analysis (the sign-off check
uses its own values). After the grid is built, ``flow/pdn_check.tcl`` runs
``check_power_grid -floorplanning`` on both nets and stops the flow on an
unconnected shape. The floorplan check confirms that every supply pin is on
its net.

Clock plan
----------

``clk_core`` enters at the south edge under the array, which holds most of
the core registers, and ``clk_pixel`` at the west edge beside the pixel
pins, next to the input stage that it serves. The two clocks are asynchronous.

``clk_core`` has 6,254 free registers, 94 clock gates behind which sit
about 17,300 more, and the twelve SRAM clock pins. The distribution is built
before the tree builder runs (``flow/clock_plan.tcl``, sourced by
``flow/cts_pre.tcl``), and every object is found by query:

* **Trunk.** ``BUFx16f`` buffers every 65 um carry the clock from the port
  north to a root on the port's x at the height of the south-west quarter's
  centre, then to the centre of each of the three quarters of the L, and on
  to four taps per quarter, at the centres of the quarter's four sub-squares
  (twelve taps). A buffer that would land on a macro moves to the nearer
  side of it. The root lies on the shortest route from the port to the
  north-west quarter, whose taps are the farthest, so that route alone sets
  the trunk's delay (about 320 ps at SS to the north-west taps). The nearer
  taps are then padded with ``BUFx2`` delay buffers ahead of their last
  trunk buffer until they arrive within 13 ps of the latest, as measured on
  the trunk with placement parasitics.
* **Taps.** Each tap drives a ``BUFx16f`` for its free registers (every
  free register goes to its nearest tap) and one ``BUFx16f`` for each group
  of at most 16 of its clock gates, placed at the group's centroid.
* **Clock gates.** A gate's registers are split by nearest tap. Each tap
  region with at least 32 of them gets its own copy of the gate (same enable
  and test enable), smaller groups join the nearest copy, and a group over
  256 registers is cut into equal parts along its longer side, each with a
  copy. Every copy is placed at the centroid of its registers. The 94 gates
  became 169 on the fixed outline.
* **Tree builder.** ``clock_tree_synthesis -clk_nets`` expands only the
  twelve register nets, every gated net and ``clk_pixel``, so the trunk is
  left as built. A register that the builder leaves more than 40 um from
  its leaf buffer is moved to the nearest leaf of the same tree within
  40 um that has fewer than 24 registers, and registers with no such leaf
  get a copy of their leaf buffer at their centre (``flow/cts_post.tcl``).
* **Balance.** After the tree and the SRAM clock buffers,
  ``flow/clock_balance.tcl`` takes the mean arrival of every branch (a
  tap's free registers, or one gate copy's registers) at SS, with the
  latest branch as the target. Each round adds ``BUFx2`` delay buffers at a
  branch's root, or takes back ones it added, by the nearest whole number
  of 18 ps steps. A buffer adds about 19 ps, and 24 to 30 ps where it
  drives the root, so a count that swings between two values is settled on
  the one measured nearer the target. The SDC is sourced again only after
  this, since its port budgets take the registers' mean arrival.

The trunk cannot be shorter than the route from the south-edge port to the
north-west taps, about 390 um. At SS a ``BUFx16f`` stage with 65 um of wire
estimated on M5 takes about 36 ps, so the trunk costs about 320 ps, and a
gate copy with its group buffer and a two- or three-level subtree about
200 ps more. On the fixed outline the taps arrived at 312 to 324 ps and the
branch means at 536 to 562 ps, and ``make clock_report`` gave 512 ps of mean
insertion and 50.6 ps of skew over all ``clk_core`` registers at SS
(``runs/clock.rst``). The insertion is above the 400 ps aimed at, while
the skew, which is what setup, hold and the port budgets see, is within
the 60 ps aimed at.

Further points of the tree stage:

* Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``) in
  place of the platform's default, which is about 2.7 times as resistive.
* The SRAM clock pins are taken off their net before the tree is built
  (``flow/cts_pre.tcl``). After the tree and before the balance
  (``flow/cts_macro_clocks.tcl``), each SRAM gets a ``BUFx12f`` of its own
  beside its clock pin, fed from the register tree of its nearest leaf.
  The balance must see this load, because a ``BUFx12f`` with its wire can
  delay the registers of its branch by up to 14 ps. Since the balance
  delays every level of a branch alike, the level is the latest one that
  lies at least 11 ps ahead of that branch's own mean arrival at SS, or
  the branch's root net if none does. After the balance, ``BUFx2`` delay
  buffers ahead of the SRAM's ``BUFx12f`` bring its clock to the nearest
  step of 20 ps ahead of the mean arrival of all ``clk_core`` registers
  (``ET_MACRO_CLOCK_LEAD``). They can only delay, so an SRAM whose root
  net already arrives later than that stays where the root puts it. A
  slightly early SRAM clock needs fewer hold buffers at its 50 ps input
  hold and gives its read data more time.
* The SDC is sourced again after the tree (``set clock_tree_built 1``), so
  that the port budgets count from the mean clock arrival, and setup and
  hold are then repaired with a hold margin of 10 ps.

Timing modes
------------

.. list-table::
   :header-rows: 1

   * - mode
     - file
     - clocks (ps)
     - test controls
   * - ``func``
     - ``flow/eye_tracker_func.sdc``
     - ``clk_core`` 1000, ``clk_pixel`` 16000
     - ``scan_enable`` and ``test_mode`` held at 0
   * - ``shift``
     - ``flow/eye_tracker_shift.sdc``
     - both 10000
     - ``scan_enable`` and ``test_mode`` held at 1

Both modes have 30 ps setup and 8 ps hold uncertainty, 5% early and late
derates on cells and nets and 10% on the SRAMs, whose views are typical
only. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads
5 fF. Crossings between the clocks and both reset inputs are bounded to
1000 ps with ``set_max_delay -ignore_clock_latency`` and have no hold check.

.. list-table:: port budgets
   :header-rows: 1

   * - ports
     - ``func``
     - ``shift``
   * - ``pixel_*``
     - input 8000 ps against the ``clk_pixel`` pin
     - input 5000 ps against the mean ``clk_pixel`` arrival
   * - ``gaze_*``
     - input and output 380 ps against the mean ``clk_core`` arrival
     - input and output 3800 ps against the mean ``clk_core`` arrival
   * - ``scan_in``, ``scan_out``
     - 100 ps against the mean ``clk_core`` arrival
     - 3000 ps against the mean arrival of the chain's own clock (chain 8
       on ``clk_pixel``)
   * - ``rst_core_n``, ``rst_pixel_n``
     - 1000 ps bound to the reset synchronizers
     - as in ``func``

Only the ``func`` budgets of ``pixel_*`` and ``gaze_*`` are locked limits.
The sign-off configuration must carry the other rows of this table, and the
driver and load of the clock, reset and test ports, as port entries of its
own. All minimum delays are 0. The scan ports carry data only in shift, but a
false path in ``func`` would leave the first flop of every chain
unconstrained, so they keep a 100 ps bound outside the block there. A 500 ps
bound failed by 220 ps after global placement, because the chain ends sit
far from the south edge. The flow runs with
the ``func`` SDC. The clock tree stage should read a copy with
``scan_enable`` left free, so that shift paths get hold repair.

OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
so in ``shift`` every register behind a clock gate would be left untimed.
The placement report therefore holds the scan flops' ``SE`` pins at 1 in
place of the ports when it times ``shift``. Sign-off reads the SDC as
written.

Scan
----

After the floorplan, ``flow/scan_swap.tcl`` replaces every plain flop
(``DFFHQN`` and ``DFFLQN``, x1 to x3) by its scan twin (``SDFH`` or
``SDFL`` of the same drive and Vt) under the same instance name, and connects
``SE`` to ``scan_enable``. Flops with an asynchronous pin are left alone,
which keeps the reset and crossing synchronizers (``reset_sync``,
``sync_2ff``) out of the chains. Synthesis keeps ``DFFHQx4`` and
``DFFLQx4`` out of the netlist because they have no scan twin.

After global placement, ``flow/scan_stitch.tcl`` traces each scan flop's
clock to its port, orders each domain along a snake through 10 um wide
vertical lanes (north in one lane, south in the next) and cuts the
``clk_core`` order into eight chains whose lengths differ by at most one.
The ``clk_pixel`` flops form chain 8. Each chain enters at the end nearer its
``scan_in`` pin, and its last flop drives ``scan_out`` in place of the tie
cell from the RTL, through an AND gate with ``scan_enable``. The gate holds
``scan_out`` low outside shift, as the tie did, because the last flop of a
chain can hold unreset data after reset. ``SDFH`` has only ``QN``, so the data inverts at every
stage of a chain. The same step, ``flow/global_place_post.tcl``, then puts a
port buffer on every ``scan_in``, ``scan_out``, ``scan_enable`` and
``test_mode`` port (the flow's own port buffering skips them, because they
were unconnected or under case analysis) and connects the supplies of every
cell added during placement.

After the clock tree, ``flow/scan_restitch.tcl`` reorders each chain. A
chain keeps its flops and its first and last flop, and the flops between
them are grouped by the clock leaf net on their ``CLK`` pin, in the order in
which the placed chain first met each leaf. A shift path then crosses from
one leaf to another only where the group changes (1,944 times over the nine
chains of the first build), and only those paths see the skew between leaves
that the hold repair must cover.

From the resizer on, the flow leaves ``scan_enable`` free with its own paths
false (``flow/resize_pre.tcl``), so that repair builds a buffer tree for its
23,000 loads and the shift paths through ``SI`` get hold repair. Sign-off
holds ``scan_enable`` constant in both modes.

Flow
----

``flow/flow.mk`` runs OpenROAD-flow-scripts with ``flow/config.mk``.

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``synth``
     - synthesis at the WC corner, hierarchy kept
   * - ``outline``
     - prints the outline for 46% from the synthesized netlist
   * - ``floorplan``
     - outline, macros, pins, blockages, scan swap, taps and power grid
   * - ``place``
     - global placement, chain stitching and ``place_report``
   * - ``place_report``
     - timing in both modes at both corners, failing on an unmatched name
       or an unconstrained endpoint
   * - ``check_floorplan``
     - ``scripts/check_floorplan.tcl`` on the floorplan and the placed
       database
   * - ``floorplan_drawing``
     - rewrites ``doc/floorplan_packing.svg``

``ET_ARRANGEMENT`` (``flank`` or ``east``) selects the arrangement and names
the run's folder under ``build/flow``. ``FLOW_GPL_TIMING=0`` switches off
timing-driven global placement, which takes most of the placement time, for
runs that only need the checks.

The floorplan check holds a database to these rules and fails on any miss:

* the die has six vertices and its notch is the northeast quarter;
* the bounding box is ``ET_DIE_BOX`` (315.36 x 388.80 um) and the notch
  exactly half of it in each direction;
* at the floorplan, utilization over the L-shaped core is within 0.5 points
  of ``ET_CORE_UTILIZATION`` (46);
* the twelve macros are found in their wrappers, fixed, inside the core, out
  of the notch, R0 or MY, and in the regions of the arrangement;
* no two macros are closer than 1.08 um, every channel (a gap of at most
  30 um in front of a pin edge) has a track for each pin facing it and a
  soft blockage;
* the signal routing layers are M2 to M7 and every port lies on them;
* every port is on the edge of its group, with gaze ports on both notch
  edges within 40 um of the inside corner and ``clk_pixel`` within 2 um of
  a pixel pin on the west edge, and every port is centred on a track of its
  layer;
* no plain flop is left;
* once stitched, chains 0 to 7 run from ``scan_in`` to ``scan_out`` on
  ``clk_core`` and chain 8 on ``clk_pixel``, every scan flop is in exactly
  one chain, and the core chains differ in length by at most one.

A miss listed in ``signoff/pending`` under ``check_floorplan.ITEM`` is still
printed and is counted apart, and a listed row under which nothing fails is
a violation. ``make check_floorplan`` also runs the floorplan stage with
``tests/cases/floorplan_pending/stale``, which lists the utilization, and
requires that stale row to fail it. The mends of the RTL after the outline
was frozen added cells on the frozen outline. The netlist of ``a2e9904``
comes to 46.49%, within the tolerance by 0.01 points, where that of
``6c54640`` had 46.51% and was listed as a miss.

Status
------

The flow was written before the integrated RTL was available and was run on
a trial netlist with the real top level, the twelve macros in their real
instance paths and 67,716 instances of filler logic (8,956 scan flops), in
arrangement ``flank`` with the outline above. The floorplan check passed on
its floorplan (48.3%) and on its placement, where it traced all nine chains.
It failed as intended on a copy with ``u_l2b`` moved into the notch, and on a
larger trial netlist at 51.7%. The grid check found both supply nets
connected. The placement report found no unconstrained endpoint and no
unmatched name in either mode, and it failed as intended on a copy of the
``func`` SDC with a misspelled port. An early sign-off run on the placed
database (both SDCs, with the port entries described under `Timing modes`_)
passed its lock, tap, sdc, constrained and exceptions checks. For arrangement
``east`` only the macros, pins and scan swap were built and checked. Timing
figures of the trial netlist belong to its filler logic and say nothing
about the design.

.. list-table:: run times on the trial netlist
   :header-rows: 1

   * - step
     - threads
     - time
   * - synthesis
     - 1
     - 4 min 16 s
   * - floorplan, taps and grid (mostly the flow's timing repair)
     - 1
     - 6 min 23 s
   * - global placement, timing-driven
     - 3
     - 12 min 54 s
   * - global placement, ``FLOW_GPL_TIMING=0``
     - 3
     - 6 min 32 s
   * - placement report, both modes
     - 2
     - 1 min 9 s
   * - floorplan check, both stages
     - 1
     - 35 s

A synthesis of the integrated RTL (``LANES`` = 24) gave 185,011 cells and
23,002 um\ :sup:`2` of cells with 24,348 flops, far above the estimate of
50,000 cells. ``flow/outline.tcl`` gives a box of 324.00 x 397.44 um (46.2%)
for it. The macros, pins and scan swap were built on that netlist in that
box: the macros sit one level deeper (``u_cnn/u_memories/u_raw/u_macro``) and
were found, the floorplan check passed apart from supplies (no grid was
built), and all 36 unscanned flops are synchronizer stages. The outline in
``flow/config.mk`` is still the one for the estimate and must be reset from
the netlist of the chosen ``LANES`` before it is frozen.

Not done yet: the comparison of the two arrangements at global route, static
IR drop, DRC of the grid's via arrays, and every step after global placement.
