Project checks
==============

Four short scripts cover targets that the sign-off command does not
measure: a four-state simulation in which no control output may be unknown
after reset, the share of SLVT cells, a shift simulation through every
scan chain, and the macros and power grid of each ECO revision against the
base revision. Each prints what it checked and ends with a PASS or FAIL line.
Each exits with 1 on a failure and also when it cannot run, so a missing
tool, file, model or module never counts as a pass. Scratch output goes to
``build/checks/``.

.. list-table::
   :header-rows: 1
   :widths: 20 32 24 24

   * - script
     - checks
     - input
     - fails when
   * - ``scripts/xcheck.py``
     - From an all-X start, with both resets held for their minimum length
       and both clocks running, ``gaze_tvalid``, ``gaze_tlast`` and every
       bit of ``scan_out`` are 0 or 1 at every sampled core edge.
     - the RTL of ``design.json``, or a netlist given with ``--netlist``
     - any sampled bit is X or Z in either run, or the design does not
       build
   * - ``scripts/check_vt.tcl``
     - SLVT cells are at most 32% of the standard cells (the
       requirements, section Targets), fill, tap and decap cells not
       counted.
     - the database named by ``ET_DB``, read with ``openroad -exit``
     - the share is above the limit, or a cell has no ASAP7 flavour suffix
   * - ``scripts/scan_flush.py``
     - With ``scan_enable`` and ``test_mode`` high, a pattern shifted into
       every ``scan_in[i]`` leaves ``scan_out[i]`` after the chain's length,
       with the chain's polarity.
     - the final netlist (flat, after scan stitching)
     - a chain is broken, forks, ends on another ``scan_out`` bit, differs
       from ``--chain-file``, leaves a scan flop out, or shifts a wrong bit
   * - ``scripts/check_eco_frozen.tcl``
     - Every macro of an ECO revision has the base revision's master,
       origin and orientation, and every special wire and via is the
       base's.
     - the ECO's database (``ET_DB``) and the base's (``ET_BASE_DB``)
     - a macro or a special shape differs, is missing or is added, or
       either database has no macro or no special shape

Four-state reset check
----------------------

``xcheck.py`` runs the bench ``tests/xcheck/xcheck_tb.sv`` in Icarus
(``iverilog -g2012``). Icarus 13 cannot parse the RTL's assertions and
some of its SystemVerilog, so the RTL is first elaborated by the slang front
end of Yosys with assertions left out, and Icarus runs the word-level
netlist that Yosys writes. The file list comes from ``design.json`` with the
packages first. The SRAM and ICG models in ``tb/models/`` stand in for the
macros and the clock gate. With ``--netlist`` the netlist is simulated with
the kit's cell models from ``$FLOW_HOME/platforms/asap7/verilog/stdcell``.
The kit ships RVT models only, so the script writes each cell the netlist
uses (any of ``_R``, ``_L``, ``_SL``, ``_SRAM``) from its RVT model under
its own name. The timing sections of the models are left out because the
run has no delays, and they would double its time.

Every flop and memory word starts at X. Both resets are low from time zero.
``rst_core_n`` rises after four core edges and ``rst_pixel_n`` after four
pixel edges, each between two edges of its clock, which is the specified
minimum length. The stream is idle, ``gaze_tready`` is high and the test
inputs are low. The outputs are sampled on every falling edge of
``clk_core``, which shows the value that the next rising edge takes, from
the eighth cycle after ``rst_core_n`` rises to the end of the run (400 core
cycles). ``gaze_tdata`` is counted and printed but not judged.

::

   python3 scripts/xcheck.py
   python3 scripts/xcheck.py --netlist build/flow/results/asap7/eye_tracker/flank/6_final.v

The order in which the resets end is free, so the bench runs twice. In the
first run the first ``clk_pixel`` edge comes at 5.3 ns, so the pixel side
has seen a reset edge before the core leaves reset. In the second it comes
at 13.3 ns, so the core runs for several cycles beside pixel-side flops that
have not been reset yet. The option ``+pixel_edge_ns`` of the bench sets
that time for a single run by hand.

Vt mix
------

``check_vt.tcl`` counts every instance whose master is not a macro by the
flavour suffix of its name (``_R``, ``_L``, ``_SL``, ``_SRAM``). Fill, tap
and decap cells (``FILLER*``, ``DECAP*``, ``TAPCELL*``) are left out. It
prints the count of each flavour and the SLVT share.

::

   ET_DB=build/flow/results/asap7/eye_tracker/flank/6_final.odb openroad -no_init -exit scripts/check_vt.tcl

``ET_SLVT_MAX_PCT`` replaces the limit of 32 for a test of the script.

Scan flush
----------

``scan_flush.py`` reads the flat netlist and follows each chain from
``scan_in[i]`` through buffers, inverters and lockup latches (``DHL``,
``DLL``) from one ``SI`` pin to the next, and through a two-input AND
gate whose other input comes from ``scan_enable`` through buffers only: the
flow's stitching gates each ``scan_out`` so, to hold it low outside shift. A scan flop (``SDFH``, ``SDFL``)
counts as one stage, and since ASAP7's scan flops have only ``QN``, every
stage inverts. The chain length and its polarity at ``scan_out[i]`` come
from this trace, and the clock port behind the first flop is printed.
Every scan flop must lie on one of the chains (nine unless ``--chains`` says
otherwise). With ``--chain-file`` the flop order must also match a file that
holds a line per chain, its index first and then its flops from
``scan_in`` onward.

::

   python3 scripts/scan_flush.py build/flow/results/asap7/eye_tracker/flank/6_final.v

The simulation runs only the part of the netlist that can act on shifting.
That part is the scan flops and the cones behind their ``SI``, ``SE`` and
``CLK`` pins. The functional ``D`` inputs and the enables of the clock gates
are driven with X instead, so a flop that does not shift, or a gate that
``test_enable`` does not hold open, delivers X. The bench
``tests/scan/scan_flush_tb.sv`` runs in Icarus with the kit's cell models as
in ``xcheck.py``. Both clocks run at 10 ns and in phase, both resets are
high, and ``scan_enable`` and ``test_mode`` are high. Each chain is fed its
own sequence from a 16-bit LFSR, which does not repeat over a run, so a
chain that is a flop longer or shorter, or that carries another chain's
sequence, fails. After its length, the bench compares every bit at the
chain's output for 64 more cycles.

The kit's flop models switch ``QN`` in the same instant as the clock edge,
and the clock tree's buffers carry the edge to each leaf one evaluation step
after the other. Without a delay, a flop on a deeper leaf than its
neighbour in the chain took the neighbour's new value. In the shift
netlist every scan flop's ``QN`` is therefore delayed by 1 ns, a
clock-to-output time, against the 10 ns shift period. Hold between chain
neighbours is the sign-off timing's to judge (``shift`` mode), not this
simulation's.

Icarus needs about 3 µs per flop and cycle, and a whole-chain flush costs
the number of flops times the length of the longest chain. With
``--segment N`` each chain is cut into segments of N flops that are
shifted at the same time. The bench then drives the ``SI`` pin of each
segment's first flop and observes the net that fed that pin, so every
connection is still simulated, but no bit travels a whole chain.

ECO macros and power grid
-------------------------

The requirements keep the macros, pins, power grid and clock tree of the
base revision in each ECO. The sign-off configuration of each ECO revision
holds ports, clock tree, pins, pin order and outline in its ``[frozen]``
table, and also the layers ``V7``, ``M8``, ``V8`` and ``M9``, which carry
only the supply grid because signal routing ends at ``M7``. Placement is not
held there, because the functional ECOs remove cells, so the macros and the
grid on every layer are compared by ``check_eco_frozen.tcl``.

The script reads the ECO's database and the base's into one OpenROAD
session. It lists every instance whose master is a block by name, with its
master, origin and orientation. It lists every special wire and via of every
net by net, layer or via name, shape type and box, which covers the
``VDD`` and ``VSS`` rails on ``M1`` and ``M2``, the straps on ``M5`` and
``M7`` to ``M9``, the ``M5`` and ``M6`` pads of the via stacks and every
via. Both lists must be equal. Each difference is printed on a line of its
own, at most 100 of each kind, and a summary line follows. The check also
fails when the two databases use different units.

``make eco_signoff`` runs it as the target ``eco_frozen_final`` beside the
final checks, against ``6_final.odb`` of the base revision ``east_base``::

   ET_DB=build/flow/results/asap7/eye_tracker/east_eco1/6_final.odb \
   ET_BASE_DB=build/flow/results/asap7/eye_tracker/east_base/6_final.odb \
   openroad -no_init -exit scripts/check_eco_frozen.tcl

On the CI placement it compares 12 macros and 305,850 special shapes in
about 15 s. It has not yet been run on a routed ECO revision.

Self-test
---------

``make checks_selftest``, part of ``make ci``, writes two small netlists
with ``tests/cases/scan_flush/make_cases.py`` into
``build/checks/selftest/cases``. ``gated.v`` has nine chains of two flops,
each ``scan_out`` behind an AND gate with a buffered ``scan_enable``, and
in chain 0 the second flop's clock comes through twelve buffers more than
the first's. It must pass. ``gate_not_scan_enable.v`` enables chain 3's
gate with ``test_mode`` instead, and must fail with ``chain 3 is broken
after c3_f1``. Without the ``QN`` delay, ``gated.v`` failed with 33 of 64
bits wrong on chain 0; with two buffers more instead of twelve, the same
run passed, so that smaller case would not have shown the fault.

The same target runs ``tests/eco/eco_proof_test.tcl`` in OpenROAD with the
kit's slow LVT Liberty models. It tests the proofs of the functional ECO
stage (``flow/eco_proof.tcl``), which decide whether a base net may stand
for a net of the patched netlist. Three pairs are built from signatures:
the inverted output of ``left_class[0]`` against ``!(has_left &&
left_class[0])``, the pair that the stage once reused on its
random-pattern value alone, which must be refuted; a NAND against its De
Morgan form, which must be proved; and a tie-high cell against ``a || !a``,
which must be proved. With the proof's refutations turned into proofs (a
copy with ``verdict refuted`` edited to ``proved``), the test printed
``wrong is proved (expected refuted)`` and ``eco_proof_test: FAIL``, and
exited with 1.

``make eco_frozen_selftest``, part of ``make ci`` after the placement,
runs ``check_eco_frozen.tcl`` on the CI's placed database (``ECO_FROZEN_DB``,
by default ``3_3_place_gp.odb``), which already holds the macros and the
power grid. Against itself the database must pass.
``tests/cases/eco_frozen/make_case.tcl`` then writes a copy in which the
first macro by name is moved one placement site (0.054 um) east and the
westmost ``VDD`` strap on ``M9`` is cut at its middle by a 2 um gap. The
check must fail on the copy with one macro difference, the whole strap
missing and its two pieces added. On the CI placement it reported::

   check_eco_frozen: macro u_cnn/u_memories/u_l1a/u_macro: fakeram_256x64 at (61.344, 259.200) R0 in the base, fakeram_256x64 at (61.398, 259.200) R0 in the ECO
   check_eco_frozen: shape missing from the ECO: VDD M9 STRIPE 9.385 2.151 11.185 386.649
   check_eco_frozen: shape not in the base: VDD M9 STRIPE 9.385 195.400 11.185 386.649
   check_eco_frozen: shape not in the base: VDD M9 STRIPE 9.385 2.151 11.185 193.400
   check_eco_frozen: 12 macros in the base and 12 in the ECO, 1 with a difference; 305850 special shapes in the base and 305851 in the ECO, 1 missing from the ECO, 2 not in the base

Results on the routed layout
----------------------------

``make -k final_checks ET_VT_TWINS=1`` on the base revision ``east_base`` of
``078858e`` with its sign-off run's extraction (``runs/mend.rst``):

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - check
     - result
     - note
   * - ``xcheck.py --netlist 6_final.v``
     - pass: no unknown ``gaze_tvalid``, ``gaze_tlast`` or ``scan_out``
       sample in either run (338 and 330 samples)
     -
   * - ``scan_flush.py 6_final.v --segment 512``
     - pass: nine chains of 2,971, 2,972 (seven) and 252 flops, 49
       segments, 4,197 bits, every bit right
     - before the AND gate and the ``QN`` delay were handled, it failed at
       chain 0's gate, and then in 5 of 49 segments (294 of 4,371 bits)
   * - ``check_vt.tcl``
     - pass, 0.02% SLVT
     -
   * - ``check_floorplan.tcl`` (final)
     - pass, 0 violations; 46.9% utilization of the L-shaped core
       (88,936 um\ :sup:`2`) without fill and decap
     - its chain trace first took a repair buffer on a functional load
       for the chain's path and lost five chains; it now searches every
       buffer and AND path for the one ``SI`` or ``scan_out`` that follows;
       on a copy of the CI placement with one flop's ``SI`` disconnected it
       fails (chain 0 ends after 524 flops, 3 violations)
   * - ``clock_report.tcl`` on ``6_final.odb``
     - runs to its end with the sign-off run's SPEF of each corner
       (``ET_SPEF_DIR``); port registers within 10.7 ps (SS) and
       23.3 ps (FF) of the mean
     - with placement estimates its figures had equalled those after the
       tree; see ``runs/route.rst``

Earlier results
---------------

These runs were made on this machine with one core. No stitched or routed
netlist of the design existed yet. The netlist runs therefore used a plain
Yosys synthesis of the current RTL to LVT cells (122,638 cells, 24,179
flops, no flow settings), the flow's own synthesized netlist, a copy of the
first with its flops replaced by ``SDFHx1`` and stitched into nine chains
by a scratch script, and a hand-written netlist of seven ``SDFHx1`` flops in
two chains. One placed database of an earlier stand-in design, stitched by
the flow's own scan scripts, was written out as Verilog and run as well.

.. list-table::
   :header-rows: 1
   :widths: 22 40 12 10

   * - script
     - input
     - result
     - time
   * - ``xcheck.py``
     - RTL of ``design.json``
     - pass, both runs
     - 14 s
   * - ``xcheck.py``
     - copy of the RTL in which ``gaze_tlast`` has no reset
     - fail, ``gaze_tlast`` X at all 388 samples
     - 9 s
   * - ``xcheck.py``
     - copy of ``design.json`` without ``gaze_packet.sv``
     - fail, no elaboration
     - 3 s
   * - ``xcheck.py``
     - synthesized netlist, first pixel edge at 5.3 ns
     - pass
     - 89 s for both runs
   * - ``xcheck.py``
     - synthesized netlist, first pixel edge at 13.3 ns
     - fail, ``gaze_tvalid`` X from 27 ns
     -
   * - ``xcheck.py``
     - the flow's synthesized netlist (184,999 cells), both runs
     - pass at 5.3 ns, fail at 13.3 ns as above
     - 110 s
   * - ``check_vt.tcl``
     - database of 4 SLVT, 6 LVT and 1 RVT inverter with fill, tap, decap
       and a macro
     - fail, 36.36%
     - 2 s
   * - ``check_vt.tcl``
     - the same with ``ET_SLVT_MAX_PCT=40``
     - pass
     - 2 s
   * - ``check_vt.tcl``
     - flow synthesis of the current RTL (184,999 cells)
     - pass, 0.00%
     - 3 s
   * - ``check_vt.tcl``
     - placed stand-in (69,117 cells, 8,327 fill, tap and decap cells left
       out)
     - pass, 0.00%
     - 3 s
   * - ``scan_flush.py``
     - two hand-written chains of 3 and 4 flops with a buffer, an inverter
       and a hold buffer
     - pass
     - 1 s
   * - ``scan_flush.py``
     - the same with an ``SI`` tied low, with two chain ends swapped, with
       one ``SE`` tied low, with the clock gate's test enable tied low, and
       against a chain file with two flops swapped
     - fail, each for its own reason
     - 1 s
   * - ``scan_flush.py``
     - stitched synthesized netlist, nine chains of up to 2,989 flops
     - pass
     - 4.5 to 6 min
   * - ``scan_flush.py``
     - the same with ``--segment 512``
     - pass
     - 75 s
   * - ``scan_flush.py``
     - the same with ``--segment 256``
     - pass
     - 59 s
   * - ``scan_flush.py``
     - placed stand-in stitched by the flow, 8,956 scan flops, chains of
       1,088 and 1,089 flops and one of 248
     - pass
     - 54 s
   * - ``xcheck.py``
     - the same placed stand-in
     - fail, ``scan_out`` X in both runs
     - 76 s

In the failing netlist run, the core left reset at 5.5 ns while no
``clk_pixel`` edge had yet reset the pixel side of ``async_fifo``. The core
side of the reset handshake sampled the pixel flops through its
synchronizers before they were reset, and ``core_request``,
``core_pending`` and ``read_valid`` became X from 7 ns on. The X reached the
parser, the statistics unit and the solver, so ``gaze_tvalid`` never became
known again. The RTL run shows the same X in the FIFO, but there a register
with an unknown enable keeps its value, so the X stops before the outputs.
The specification allows this order of events, so the failure stands until
either the FIFO is changed or the specification requires a pixel edge
inside the core reset at power-up.

Once the chains are stitched, ``scan_out[i]`` shows the last flop of chain
``i`` in ``func`` as well. In the stand-in, that flop was a window register,
reset but loaded with unknown data once out of reset, so ``scan_out`` was X.
The design's own chains can fail the same way wherever a chain ends on a
register that loads SRAM data, because the SRAM models read X while not
enabled. The stitching therefore gates each ``scan_out`` with
``scan_enable``, so the port stays low outside ``shift``.

The bad inputs were built under ``build/checks/`` and are not kept. The
scripts have not yet been run on the design's own stitched netlist or on a
routed database. At the design's present size, a whole-chain flush and the
netlist run of ``xcheck.py`` take more than a minute.
