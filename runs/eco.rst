Functional ECO stages on the routed layouts
===========================================

Both functional ECOs (``eco/README.rst``) were applied by
``flow/eco_functional.tcl`` to the routed database of the second pass
(``pass2/6_final.odb``, :doc:`pass2`), which has the old outline. The new
base in ``east`` was not routed yet. The runs stop after the incremental
global route. Detailed route, fill, the final report, GDS and every sign-off
check were not run.

Method
------

The patched RTL of ``build/eco/<eco>/src`` was synthesized with the flow's
own settings as the variants ``east_eco1`` and ``east_eco2``, so that each
variant's ``1_2_yosys.v`` is the ECO's netlist. The second pass's
``1_2_yosys.v`` is byte for byte the netlist of the frozen RTL, so it served
as the base netlist. Yosys flattens both netlists to BLIF with ``/`` between
levels, which gives the database's instance names.

The stage marks every net of both netlists in two ways: a structural
signature over registers, clock gates, macros and ports (the cut points),
and the value of a simulation of 512 random patterns, in which each cut point
and port is seeded by its name. Yosys maps a changed module afresh, and a
structural comparison alone found 2,566 changed register inputs for ECO 2,
nearly all of them in the two ``requant_unit`` instances with unchanged
function. The simulation values name the cut-point pins whose function
changed. Their cones are then copied from the new netlist gate by gate, and
a gate is reused from the database wherever a base net of the same module
has the same signature or value (values close to constant are not matched).
The first trial reused nets from any module, and the rounding bit then took
a reset OR from ``u_settings`` across the die (-131 ps). Logic left without
a load is swept.

New cells start at the centre of the cells they connect to and are legalized
by ``detailed_placement`` with every other cell locked. A new register takes
the scan twin of its flop (``SDFHx1``), joins the nearest leaf of its own
clock gate that has fewer sinks than the fullest leaf of the tree (25), and
follows the nearest scan flop on that leaf in its chain. The wires of every
net whose pins changed are removed and routed again by the incremental
global route.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - steps
   * - ``make -f flow/flow.mk eco1_from_base``, ``eco2_from_base``
     - ``eco_tree``, synthesis of the patched RTL (``eco_synth``), the stage
       (``eco_functional_stage``), then ``route_from_grt``,
       ``finish_from_route``, ``eco_vt_swap`` and ``gds_from_final`` on the
       variant (the last two with ``ET_VT_TWINS=1``)
   * - ``make -f flow/flow.mk eco_vt_swap gds_from_final ET_VARIANT=east_eco1 ET_VT_TWINS=1``
     - the setup swap alone (``flow/eco_vt_swap.tcl``) on the variant's
       ``6_final.odb`` with the final step's extraction ``6_final.spef``:
       on each path under ``ET_VT_SETUP_MARGIN`` (3 ps) of setup slack the
       LVT logic cell with the largest delay takes its SLVT twin, which
       has the same footprint and pin shapes, so no wire changes; then
       the GDS
   * - ``make -f flow/flow.mk eco_functional_stage ET_ECO=eco2 ET_VARIANT=east_eco2``
     - the stage alone on a copy of ``$(ET_ECO_BASE)/6_final.odb``, written as
       ``5_1_grt.odb`` with the report ``5_eco_functional.rpt``

The runs below used ``ET_ECO_BASE=build/flow/results/asap7/eye_tracker/pass2``
and ``FLOW_CORES=4``. Synthesis ran as ``make -f flow/flow.mk synth`` with
``VERILOG_FILES`` pointed at a copy of each patched RTL, which is what
``eco_synth`` does. The complete targets ``eco1_from_base`` and
``eco2_from_base`` were not run.

Results
-------

.. list-table:: edits of the stage (``5_eco_functional.rpt``)
   :header-rows: 1

   * - figure
     - ECO 1
     - ECO 2
   * - register inputs with a changed cone
     - ``boundary_point``
     - ``rounded_q[0]`` in each unit
   * - new registers
     - none
     - ``sticky`` in each unit
   * - cells added (limit 300)
     - 60
     - 182
   * - cells swept
     - 17
     - 6
   * - cells resized
     - 0
     - 0
   * - cells moved (limit 2% of 176,705)
     - 0
     - 0
   * - largest move of a new cell in legalization
     - 10.2 um
     - 2.4 um
   * - nets routed again (global)
     - 118
     - 268
   * - global route overflow
     - 0
     - 0

In ECO 2 only bit 0 of the rounded value changes, because the two rules
differ only at a tie on an even value, where adding one cannot carry. The
182 cells are the two sticky registers, their mask and OR trees, and the new
bit 0 logic (56 of them are ``BUFx2`` taken over from the synthesized
netlist). ECO 1 changes only the input of ``boundary_point``. Its 60 cells
include one ``TIELOx1`` for a constant of the new cone.

.. list-table:: new registers of ECO 2
   :header-rows: 1

   * - register
     - clock leaf (sinks after the ECO)
     - follows in its chain
   * - ``g_requant[0].u_requant/sticky``
     - ``clknet_leaf_16`` of its unit's gate, 1.9 um from the leaf driver (23)
     - ``clamped[2]``, chain 2
   * - ``g_requant[1].u_requant/sticky``
     - ``clknet_leaf_8`` of its unit's gate, 3.4 um (25)
     - ``clamped[2]``, chain 3

Setup slack at the changed endpoints was read with
``estimate_parasitics -global_routing`` from the global routes that the
database keeps, before and after the edit in the same session, at the slow
corner.

.. list-table:: setup slack (ps) at the changed endpoints
   :header-rows: 1

   * - endpoint
     - before
     - after
   * - ECO 1, ``boundary_point``
     - 238.8
     - 215.5
   * - ECO 2, ``g_requant[0]`` ``rounded_q[0]``
     - 294.0
     - 436.8
   * - ECO 2, ``g_requant[1]`` ``rounded_q[0]``
     - 345.7
     - 463.6
   * - ECO 2, ``sticky`` of unit 0 and unit 1
     - (new)
     - 455.0, 459.6
   * - worst setup slack of the design
     - -91.9
     - -91.9 (ECO 1), -79.8 (ECO 2)
   * - worst hold slack of the design
     - -11.2
     - -11.2

The worst path to ``rounded_q[0]`` and to ``boundary_point`` before the edit
starts at the core reset synchronizer. After ECO 1 it starts at
``u_argmax/label_class[1]`` and passes the new glint term. The negative
worst slack of the design belongs to the base layout, whose own timing ECO
never finished (:doc:`pass2`).

.. code-block:: text

   [INFO FLW-0084] eco_functional: 2 new registers, 0 removed, 2 cut-point pins and 0 output ports with a changed cone
   [INFO FLW-0096] eco_functional: 182 added, 6 removed, 0 resized, 0 moved, 268 nets rerouted
   [INFO GRT-0009] rerouting 268 nets.
   Total          9339775          3817            0.04%             0 /  0 /  0

Checks
------

A separate OpenROAD session read each edited database and the ECO's
flattened netlist, and ``scripts/scan_flush.py`` ran on a netlist written
from the edited database by ``write_verilog``.

.. list-table::
   :header-rows: 1

   * - check
     - ECO 1
     - ECO 2
   * - changed cones against the patched netlist, 512 random patterns
     - 1 of 1 equal
     - 4 of 4 equal (two ``rounded_q[0]``, two ``sticky``)
   * - every flop's data pin against the patched netlist, 512 patterns
     - 23,889 equal
     - 23,891 equal
   * - unplaced instances, ``check_placement``
     - 0, no violation
     - 0, no violation
   * - new registers on a clock leaf of their own gate
     - (none)
     - both
   * - ``scan_flush.py --segment 512``
     - PASS, 4,371 bits compared, 0 wrong
     - PASS, 4,369 bits compared, 0 wrong

Both the simulations and the incremental route's report judge only what
they cover. The comparison on random patterns is not a proof of
equivalence, which is the sign-off tool's job and was not run. The
incremental route's congestion report counts only the nets it routed again
(demand 3,817 and 2,554 of 9.34 million), so its zero overflow does not show
that the new routes fit beside the existing wires. Only the detailed route
can tell.

211 registers of the synthesized netlists are not in the database. None of
them is in the second pass's ``6_final.v`` either, so the flow removed them
before the ECO, and no ECO register is among them.

``scan_flush.py`` traced all nine chains in both netlists. ECO 2's chains 2
and 3 hold 2,951 flops each, one more than in ECO 1, since each takes one
``sticky`` register. The first netlist written from ECO 2 failed the flush
(``chain 2 forks after ... valid[7]``). The new ``sticky`` output net had
taken the plain name ``_00026_`` from the new netlist, while the database
holds its nets with escaped brackets, so both nets were written out under
one Verilog name. New nets now take the database's escaping and the ECO's
prefix.

On the third pass
-----------------

Both stages ran again with ``ET_ECO_BASE`` at the routed third pass
(``east/6_final.odb`` of :doc:`pass3`, after its net renaming), at
``FLOW_CORES=2``, up to the incremental global route.

.. list-table:: edits of the stage on the third pass (``5_eco_functional.rpt``)
   :header-rows: 1

   * - figure
     - ECO 1
     - ECO 2
   * - cells added (limit 300)
     - 60
     - 182
   * - cells removed
     - 17
     - 6
   * - cells resized, cells moved
     - 0, 0
     - 0, 0
   * - nets routed again
     - 118
     - 268
   * - new registers and their clock leaves
     - none
     - ``sticky`` of each unit, 1.3 and 1.9 um from the leaf driver

ECO 2 first stopped on FLW-0092 (no leaf with room for ``sticky``). The
clock plan copies each clock gate for each tap region, and the tree
builder names the leaves below a copy ``clknet_4_13_0_...gated_clk_sw_10_1``
or ``clknet_3_7__leaf_...``, which the stage's pattern
(``clknet_leaf_N_ROOT``) did not take. A leaf is now any tree net of one of
those three forms that drives a register, under the gate's net or one of
its copies. The stage's estimate of the changed paths, with the global
routes of the base, gave 157.5 ps of setup slack at ``rounded_q[0]`` of
unit 0 and 454.7 ps at ``sticky`` of unit 1. Detailed route and every
sign-off check of both ECOs are still open.

On the base revision's second build
-----------------------------------

Both stages ran on ``east_base/6_final.odb`` of the second build (the
base that sign-off passes, :doc:`base`) with the same edits: ECO 1 added
60 cells and removed 17, ECO 2 added 182 and removed 6, none moved or
resized. Each ECO layout was then routed again in full from the stage's
global routes (``route_from_grt``, 14 threads with jemalloc), with 0
violations left and no antenna repair:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1 (``east_eco1``)
     - ECO 2 (``east_eco2``)
   * - detailed route
     - 09:12 to 10:34, 1 h 22 min
     - 13:24 to 14:44 on 2026-12-23, 1 h 20 min
   * - violations after iterations 0 to 6
     - 69,581, 7,179, 3,906, 96, 4, 4, 0
     - 69,216, 7,247, 3,846, 116, 2, 2, 0
   * - router peak
     - 43.1 GB
     - 43.2 GB
   * - final step, own extraction (setup at SS, hold at FF)
     - -0.8 ps (TNS -0.8 ps), +2.9 ps
     - +1.8 ps, -1.5 ps

The full route moves wires everywhere, so both revisions came out a few
picoseconds from met at paths that the ECOs do not touch. The setup swap
stage (``make -f flow/flow.mk eco_vt_swap gds_from_final ET_VT_TWINS=1``,
``flow/eco_vt_swap.tcl``, now part of ``eco1_from_base`` and
``eco2_from_base``) takes them on the routed database without touching a
wire, with the final step's extraction:

.. code-block:: text

   east_eco1, 14:48 to 14:51
   eco_vt_swap: before the swap        setup -0.8 ps  hold +2.9 ps  TNS -0.8 ps
   eco_vt_swap: round 1, 2 endpoints under 3.0 ps, 1 cells swapped
   eco_vt_swap: round 2, 2 endpoints under 3.0 ps, 1 cells swapped
   eco_vt_swap: after the swap (2 cells) setup +3.8 ps  hold +2.9 ps  TNS 0
   eco_vt_swap: swapped u_fit/u_regfile/_12193_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
   eco_vt_swap: swapped u_fit/u_regfile/_12190_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL

   east_eco2, 14:51 to 14:54
   eco_vt_swap: before the swap        setup +1.8 ps  hold -1.5 ps
   eco_vt_swap: round 1, 1 endpoints under 3.0 ps, 1 cells swapped
   eco_vt_swap: after the swap (1 cells) setup +5.5 ps  hold -1.5 ps
   eco_vt_swap: swapped u_stats/u_pupil/_15215_ OR5x2_ASAP7_75t_L OR5x2_ASAP7_75t_SL

The stage of these two runs only took setup. ECO 2's hold miss led to its
hold part: on each path under ``ET_VT_HOLD_MARGIN`` (3 ps) of hold slack,
the LVT logic cell with the most setup slack at its output takes its
slower RVT twin, and a swap that brings worst setup under the setup
margin is undone. XOR, XNOR and half-adder cells are left out, since the
kit's fast RVT models of them have arcs that its slow ones lack
(STA-1111). Both parts were tried on a small LVT design (the flow's
``gcd`` example at a cut period, with a hold uncertainty added): at 44 ps
of hold uncertainty worst hold went from -0.8 to +2.2 ps with three RVT
swaps, with setup kept; at 50 ps the stage stopped with an error, since no
cell was left on four failing paths. The stage with both parts then ran
again on ECO 2's swapped database (15:19 to 15:24, the GDS included):

.. code-block:: text

   eco_vt_swap: before the swaps       setup +5.5 ps  hold -1.5 ps
   eco_vt_swap: hold round 1: u_cnn/u_memories/u_wgta/u_macro/wd_in[211] -1.5 ps, 8 LVT logic cells
   eco_vt_swap: hold round 1: u_stats/u_rows/pupil_stage[26][12]$_SDFF_PP0_/SI 0.9 ps, 0 LVT logic cells
   eco_vt_swap: hold round 1: u_cnn/u_memories/u_wgta/u_macro/wd_in[229] 2.0 ps, 8 LVT logic cells
   ... 4 cells to RVT in 3 rounds
   eco_vt_swap: no cell left on the paths under 3.0 ps; worst hold 0.9 ps
   eco_vt_swap: after the swaps (4 cells) setup +5.5 ps  hold +0.9 ps  TNS 0
   eco_vt_swap: swapped hold u_cnn/u_writer/hold27600 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
   eco_vt_swap: swapped hold u_cnn/u_memories/hold27720 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
   eco_vt_swap: swapped hold u_cnn/u_writer/_09481_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_R
   eco_vt_swap: swapped hold u_cnn/u_memories/hold27601 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R

The hold miss lay on the write data of the weight SRAM ``u_wgta``, whose
clock pin the tree puts 44.7 ps after the register mean (:doc:`base`).
The last endpoint under the 3 ps aim is a scan input fed straight from the
register before it in its chain, with no logic cell to swap: it stays at
+0.9 ps in the final step's extraction. A ``make eco2_from_base`` from
scratch runs the stage once with both parts; on this database it ran
twice (the setup part first, then both), which should give the same four
hold swaps after the same setup swap, but that rebuild was not run.

Sign-off of ECO 1
-----------------

``make eco_signoff ECO=eco1`` (the run from the root of the ECO's patched
copy) first ran at ``-j 12`` from 14:54 on 2026-12-23. Five minutes in,
with the frozen check holding both databases, the machine's used memory
reached 46.8 GB and the kernel killed the tool's own process (11.5 GB), so
ECO runs now take 6 jobs (``ECO_SIGNOFF_CORES``). The second run, at
``-j 6`` from 15:24, still reached 46.5 GB while the frozen check ran (the
tool's process then held 28 GB); a 16 GB swap file was added to the
machine at about 15:42 as a guard for this run only, and it was not used.
The run ended at 17:27 (2 h 3 min) with SIGNOFF FAIL:

.. code-block:: text

   PASS  size, structure, bench (16 of 16), design, crossings, coverage, frozen (5 of 5), placement,
         power, grid, lvs, ir, electrical (13 of 13), parasitics, slack (42 of 42), corners, mutants,
         constrained, clocks (16 of 16), exceptions, sdc, macros, drc, routing, goals (6 of 6)
   FAIL  equiv        5 of 6 items passed
         fail registers: 1 of 23889 registers' next states differ from the synthesised netlist: u_stats.u_boundary.boundary_point
   FAIL  gatesim      23 of 24 items passed
         fail final/test=eco1_glints: fails from seed1, seed2, seed3, ones: BENCH FAIL too many errors, after:
         ERROR: cycle 123240: packet 1 word 1: 42050780 (33.2573), reference 4205a788 (33.4136)
   FAIL  rtl          4 of 6 items passed
         fail registers: 1358 of 24135 registers' next states differ from the RTL: u_cnn.u_fetch.pass[31], ...
         fail macros: 1152 of 2110 macro inputs differ from the RTL: u_cnn.u_memories.u_skipb.u_macro/wd_in[0], ...
         note: 1849 registers of the RTL have no partner: u_stats.u_argmax.fill_position[8][35], ...
   ERROR record       runs/signoff.csv has no row for eye_tracker_eco1
   figures: setup_slack_ns=0.003831 hold_slack_ns=0.004388 cell_area_um2=23210 wire_length_um=1.2175e+06
            power_mw=68.966 cells_moved_pct=0

The swaps held at sign-off: setup +3.8 ps at SS and hold +4.4 ps at FF,
with every slack item passing. The goals pass (60 cells added, none
moved). The ``rtl`` failure lies in ``u_cnn``, far from the ECO, and the
base revision's run passes the same item on the frozen RTL; its cause has
not been looked into. ``record`` needs a run with ``--record`` once the
revision is right. The project's own checks then ran on the ECO 1 layout
with this run's extraction (``make -k final_checks ET_VT_TWINS=1``, to
17:36) and passed: ``XCHECK PASS``, ``SCAN FLUSH PASS`` (nine chains),
``VT CHECK PASS`` (2 SLVT cells, 0.00%), the floorplan check (0
violations) and the clock report (register skew 68.1 ps at SS, port
registers within 15.7 ps). The 16 GB swap file was removed after the run.

The ``equiv`` and ``gatesim`` failures have one cause, found by extracting the fan-in of
``boundary_point``'s data pin from both netlists and proving it in Yosys
(``miter -equiv``, ``sat -prove``; the cone has 44 register outputs as
inputs in both). Of the 74 inputs of the stage's new cells that it fed
from base nets, 71 are equivalent to the synthesized netlist's nets, and
three are not. They come from two nets that the stage reused by their
512-pattern simulation value:

.. list-table::
   :header-rows: 1

   * - new cell inputs
     - synthesized net
     - base net reused
     - differs when
   * - ``eco1__712_/A``, ``eco1__756_/B``
     - ``_332_``, not (``has_left`` and ``left_class[0]``)
     - ``_034_``, the QN of ``left_class[0]``
     - ``label_x`` is 0 and ``left_class[0]`` is 1
   * - ``eco1__758_/A2``
     - ``_378_``, hold or not ``has_right``
     - ``_350_``, hold
     - ``label_x`` is ``frame_width - 1`` and hold is 0

The layout therefore drops a boundary point on column 0 when the last
pixel of the row before is a glint, and on the last column when one of the
first two pixels of the next row is a glint. The RTL keeps both, since
positions outside the window are never glint. With both nets restored the
cone proves equal, and with either one alone it does not. The random
patterns could not see the difference. Each case needs about one pattern
in a thousand, and the stage's generator forces the seed odd and takes
two LCG steps a word, so bit 0 of every word is 1 for every cut point.
In those 16 patterns every register reads 0, and ``label_x`` is 0 in no
other pattern. The bench's ``eco1_glints`` case, whose third frame puts
glints on the edge columns, fails on the layout netlist for the same
reason and passes on the synthesized one.

The stage must prove every net that it reuses by value (or reuse by
structure only and copy the rest of the new netlist's gates), and its
generator must leave out the LCG's low bits. ECO 2 was built by the same
stage and has the same exposure; its sign-off run has not been made. The
ECO 1 layout has to be built again after that change: the functional
stage, the full route (about 1 h 25 min), the swap stage and the sign-off
run.

The stage with proved reuse
---------------------------

``flow/eco_functional.tcl`` now reuses a base net, or keeps a cut-point
pin as it is, by an equal random-pattern value only where a proof shows
the two functions equal (``flow/eco_proof.tcl``, at ``ee8f5f3``). Each
pair becomes one Verilog module over the nets' structural signatures, so
that logic of equal structure is one wire for both sides, with the cut
points and ports as inputs. Yosys's ``sat -prove`` (MiniSat, a 60 s
time-out a pair) then decides it, in four runs side by side
(``ET_PROOF_JOBS``). A pin that is not proved takes the new cone, and a
net that is not proved is not reused. A solver run that fails, or a log
without a result for every pair, stops the stage. Equal signatures are
still taken without a proof, since equal structure over the same cut
points is the same function. The patterns now come from splitmix64 on a
64-bit seed, two CRCs of the name and of the reversed name. The stage was
run again on the signed-off base (``east_base``) for both ECOs, from the
netlists that their sign-off runs read, on 2026-12-23:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1 (``east_eco1``)
     - ECO 2 (``east_eco2``)
   * - cut-point pins of equal value and other structure, proved equal
     - 69 of 69
     - 2,564 of 2,564 (5 min 24 s at four runs)
   * - cut-point pins with a changed cone
     - 1 (``boundary_point``)
     - 2 (``rounded_q[0]`` of both units), and 2 new registers (``sticky``)
   * - value-matched nets in the new cones: proved, refuted, undecided
     - 18, 1, 0
     - 30, 2, 0
   * - refuted
     - ``u_stats/u_boundary/_034_`` for ``_332_``
     - ``_00130_`` (unit 0) and ``_01134_`` (unit 1) for ``_06014_``
   * - cells added, removed, moved
     - 97, 18, 0 (was 60, 17, 0)
     - 190, 6, 0 (was 182, 6, 0)
   * - nets rerouted
     - 159
     - 279
   * - the stage's time
     - 3 min
     - 10 min

ECO 1's refuted net is the first of the two nets behind its sign-off
failure. The second (``_350_`` for ``_378_``) no longer has an equal value
under the new patterns, so it was never a candidate, and ``_378_`` is
copied from the new netlist. ECO 2 had reused ``_00130_`` in its old
layout too (a ``BUFx2`` of the copied cone reads it), so both ECO layouts
are built again: the route, the swap stage, GDS and the sign-off run.

ECO 1 built again
-----------------

From the stage's database above, ECO 1 was routed again in full
(``route_from_grt finish_from_route``, 14 threads with jemalloc) from
18:58 to 20:35 on 2026-12-23 (1 h 36 min; ECO 2's stage and its proofs
shared the machine for the first 12 minutes). Violations after iterations
0 to 5 were 70,114, 7,229, 4,458, 115, 3 and 0, with no antenna repair and
a router peak of 43.1 GB. The swap stage with the GDS then took 4 min 31 s:

.. code-block:: text

   eco_vt_swap: before the swaps       setup +2.9 ps  hold +1.0 ps  TNS 0
   eco_vt_swap: setup round 1, 1 endpoints under 3.0 ps, 1 cells to SLVT
   eco_vt_swap: hold round 1, 3 endpoints under 3.0 ps, 3 cells to RVT
   eco_vt_swap: after the swaps (4 cells) setup +5.7 ps  hold +3.1 ps  TNS 0
   eco_vt_swap: swapped setup u_stats/u_pupil/_15215_ OR5x2_ASAP7_75t_L OR5x2_ASAP7_75t_SL
   eco_vt_swap: swapped hold u_cnn/u_writer/hold27655 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
   eco_vt_swap: swapped hold u_cnn/u_writer/hold27600 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
   eco_vt_swap: swapped hold u_cnn/u_writer/hold27719 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R

The slack figures are the final step's own extraction. The stage's
estimate with the base's global routes gave ``boundary_point`` 392.7 ps of
setup slack before the edit and 235.7 ps after it.

.. image:: east_eco1_region.png

``make -f flow/flow.mk eco_picture ET_VARIANT=east_eco1``
(``scripts/eco_picture.tcl``) draws the changed region of this layout
(``runs/east_eco1_region.png``): a window of 165.2 x 79.1 um at (112.4,
75.9) um that holds all 97 added cells (red), 3 of the 4 swapped cells
(blue) and the routed wires of the 152 signal nets of the added cells.
Most of the added cells sit beside ``u_boundary`` at the upper left. The
stage places a new cell at the centre of the cells it connects to, so a
few lie to the right of the SRAMs, near registers that they read: the
farthest are two inverters of ``u_rows`` (``eco1__3449_`` and
``eco1__3453_``, at 263 to 267 um in x) and ``eco1__709_`` and
``eco1__660_`` of ``u_boundary`` (210 to 229 um).

A first sign-off run of this layout started at 20:43 with ECO 1's four
pending rows of the first run still in ``signoff/pending``. Its ``equiv``
check then passed every register and failed only on the stale row
(``nothing fails under the pending row eye_tracker_eco1:equiv:registers:
remove the row``). It was stopped at 21:00, 17 minutes in, the rows were
taken out, and the whole run started again at 21:01.

Second sign-off run of ECO 1, cut off
-------------------------------------

The whole run (``make eco_signoff ECO=eco1 SIGNOFF_FLAGS=--record``, at
``-j 6``) started at 21:01 on 2026-12-23 on the layout above. The session
ended at about 22:40, before the run did, and the run ended with it. Up
to 22:38 the run's log showed these items passed, with no item failed:

.. code-block:: text

   PASS  size, structure, bench (16 of 16), design, grid, equiv (6 of 6), coverage, frozen (5 of 5),
         placement, crossings, lvs, electrical (13 of 13), parasitics, slack (42 of 42), corners, power,
         gatesim (24 of 24)
   N/A   lock, rebuilt, antenna
   not finished: rtl, mutants, drc, ir, routing, goals, clocks, sdc and the rest

So ``equiv`` now passes on all 23,889 registers, and ``gatesim`` on
``eco1_glints`` with the layout netlist, now that the stage no longer
reuses ``_034_`` (refuted) or ``_350_`` (no longer equal by value), the two
nets behind both failures of the first run. Whether ``rtl`` passes in
``u_cnn`` was not reached. This is no verdict: the run gave no
``report.json``, since the machine was replaced before the next session,
and every database under ``build/`` went with it. The three revisions are
built again from the committed files (``make base``, then the ECO stages),
and ECO 1 is judged again on that layout.

Detailed route keeping the base's wires (trial)
-----------------------------------------------

A functional ECO changes about 160 nets, and the full route of an ECO
revision from its guides takes 1 h 36 min, about 2 h on the replaced
machine. ``flow/route.tcl`` keeps the database's wires with
``ET_ROUTE_KEEP_WIRES=1`` (the first three iterations then run as INCR),
which had not run on this block. On the replaced machine the ECO 1 stage
ran on the routed ``east`` of the third build (``ET_ECO_BASE`` at ``east``,
variant ``east_eco1_keep``, 06:26 to 06:31 on 2026-12-24: 97 cells added,
18 removed, 159 nets rerouted, the same figures as on ``east_base``), and
its database was routed with the wires kept, 14 threads with jemalloc.
For the retries, a copy of ``flow/route.tcl`` outside the repository also
removed the wires of the nets on a list of pins:

.. list-table::
   :header-rows: 1

   * - try
     - nets unwired beyond the stage's
     - how it stopped
     - largest resident set (``/usr/bin/time``)
   * - 1
     - none
     - DRT-1231 at the start of iteration 0: ``SI`` of
       ``u_cnn/u_stem_feed/column[4][16]`` and ``column[20][22]``, ``SE``
       of ``u_cnn/u_array/.../accumulator[2]``
     - 31,863,880 kB
   * - 2
     - 3
     - DRT-1231 at 10% of iteration 0: ``D`` of
       ``u_stats/u_argmax/summed_end``
     - 43,155,244 kB
   * - 3
     - 4
     - DRT-1231 at 20%: ``SE`` of ``u_stats/u_rows/label_stage[256][1]``,
       ``SI`` of ``u_cnn/u_parameters/deep_entry[2][314]``
     - 44,963,132 kB
   * - 6
     - 6
     - DRT-1231 at 20%: ``D`` of ``u_fit/u_add/s1_exponent[5]``
     - 44,997,592 kB (the machine's used memory reached 44,448 of 48,327 MB)
   * - 7
     - 7
     - DRT-1231 at 30%: ``SE`` of ``u_stats/u_glint/in_x[0]``; the process
       was stopped at 07:49 without its figure
     - \-

(Tries 4 and 5 stopped at once on a malformed line of the pin list.) The
pins without an access point lie in three units, and each of their nets
still had its wires after the stage, which removes the wires of the nets
it changes, so none was touched by the ECO; the full route from the guides, which removes every
signal wire first, meets none of them. Each retry found new ones, and at
a fifth of the first iteration the router held about as much memory as
the full route's largest resident set over all its iterations (45,235,424
kB on the second build), since every worker loads the old wires of its
area. A route that keeps the wires does not fit this machine, and
the ECO revisions keep the full route from the stage's guides.

Open points
-----------

* ECO 1: a whole sign-off run to its end on its layout; the second run was
  cut off before ``rtl``, ``drc``, ``ir``, ``routing`` and the goals.
* ECO 2: the detailed route, the swap stage, GDS and the whole sign-off run
  on the stage with proved reuse (190 cells added). Its first layout
  reused ``_00130_``, which the proof refutes, and is not used.
* A full route takes about 1 h 36 min with a 43 GB peak, and an ECO
  sign-off run at ``-j 6`` reaches 46.5 GB, so the two can't share the
  machine: each revision costs about 4 h of the machine alone.
* The buffers of the ECO's synthesized netlist are placed as they are;
  leaving them out and repairing fanout would lower the added-cell count.
