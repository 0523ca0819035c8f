# Eye-tracking engine

`eye_tracker` is the near-sensor eye-tracking engine of an AR-glasses eye
camera. It receives the camera's 640 x 400, 10-bit pixel stream at 200 frames
a second, labels every pixel of a configured window as pupil, iris, glint or
background with an INT8 encoder-decoder network on 16 MAC lanes, accumulates
boundary and region statistics, fits the pupil ellipse in FP32 and sends one
gaze packet per frame on AXI4-Stream. It is one flat ASAP7 block with twelve
SRAM macros on an L-shaped outline (the northeast quarter is notched out for
the CSI-2 transmitter), timed at 1.0 GHz at SS, 0.63 V, 100 C.

![layout by unit](runs/layout.png)

The picture is the routed layout `east` of the present RTL (`078858e`,
before the base revision's timing ECO stage), each standard cell coloured
by its unit, the SRAM macros in blue and the signal pins marked on the
edges, with the gaze pins on both notch edges. It was drawn by
`make -f flow/flow.mk layout_picture ET_VARIANT=east` from the layout of
[runs/mend.rst](runs/mend.rst).

**No revision of the present RTL is signed off.** The RTL was mended after
the earlier base revision's sign-off and is frozen again at `078858e`: a
frame cut during a mid_dw row hung the engine, and the stem wrote over ring
rows that the deep work still read, which also left input too fast for the
network unreported ([runs/mend.rst](runs/mend.rst)). The pin plan now puts
the gaze stream on both notch edges and `clk_pixel` on the west edge
(`cd2a62e`). Every sign-off figure in the last column below belongs to
the earlier RTL at `54d6e9a` and is superseded. Its base
revision ended SIGNOFF PASS; its ECO revisions were never signed off.
The base revision's routed layout `east` of the present RTL was built
from the committed files (0 router violations, setup -31.3 ps and hold
-9.4 ps at the final step's own extraction; sign-off's `slack` read
-31.3 ps setup and -8.3 ps hold). Its timing ECO stage stopped in the
setup repair on GRT-0703 ([runs/mend.rst](runs/mend.rst)), which is the
next work.

## Targets and results

The present RTL's figures come from `make function` (the sign-off
command's lock, design, bench, coverage and mutants) at `6f0b55d` and
from the runs named in their cells. The earlier base revision's figures come
from the whole `signoff run --release` on `east_base` at `6e0d635`
(layout of the flow of `5f3291c`, [runs/base.rst](runs/base.rst)).

| target | requirement | present RTL (`078858e`) | earlier base revision (`54d6e9a`, superseded) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | not run on a layout | SIGNOFF PASS (29 checks passed, 5 not applicable; release bars applied) |
| function | the bench passes on the RTL and the netlists | bench 16 of 16 items; no netlist simulated yet | bench 16 of 16 items; gate-level 24 of 24 runs |
| coverage | 90% of lines and branches | 98.3% of lines, 97.1% of branches | 97.9%, 96.4% |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30, 17 of 20 | 28 of 30, 18 of 20 |
| equivalence | layout netlist equals its own RTL | not run | pass (`equiv`, `rtl`) |
| throughput, latency | 16 core cycles a pixel, at most 350,000 cycles to the gaze packet | 16; 54,785 | 16; 54,785 |
| frames in a row | exact results for input within the line rule, any blanking, any window sizes | exact for width changes of 16-line frames down to W = 16 from W = 128, 256 and 512; a W = 16 frame of more than 16 lines right after W = 128 or 512, and W = 192 or 320 right after W = 512, overrun with bit 10 (specification, section Sequencer order) | a narrower frame right after a wider one was wrong without a flag |
| pins | pixel input and `clk_pixel` on the west edge, gaze output on the two notch edges | 17 gaze pins on the notch's south edge, 18 on its west edge, `clk_pixel` on the west edge (floorplan check); the detailed route of `east` reached every pin with 0 violations | every gaze pin on the notch's south edge, `clk_pixel` on the south edge |
| outline | 122,000 to 122,612 um2, notched | 315.36 x 388.80 um, 122,612 um2 (unchanged) | the same |
| setup at SS | met, 1.0 GHz | -31.3 ps, TNS -1,109.7 ps on `east` before the timing ECO stage (final step's extraction, [runs/mend.rst](runs/mend.rst)) | +3.7 ps (TT +195.7, FF +266.1) |
| hold | met at SS, TT, FF | -9.4 ps (same run) | +4.6 ps at FF; SS +16.7, TT +12.1 |
| slew and capacitance | slew at most 320 ps | not run | pass at every corner, worst 296.3 ps |
| clock slew at TT | at most 60 ps | not run | 45.0 ps, none over |
| clock skew | 60 ps aimed at over all `clk_core` registers at SS, port registers within 50 ps | not run | 68.2 ps; port registers within 15.1 ps |
| static IR drop | at most 2% per rail (the block's share of 3%) | not run | VSS 1.899%, VDD 1.361% (judged then against 3%) |
| DRC, LVS | clean | not run | pass, pass |
| power | reported | not run | 68.97 mW on the workload run at TT |
| own checks | four-state reset, scan flush of nine chains, SLVT share, floorplan check, ECO macros and grid | floorplan check passes on the new floorplan and placement; the others not run on a layout | all pass, SLVT 0% |
| cells | about 50,000 planned | 148,160 logic cells, buffers and ties aside (sign-off's `size` on the synthesized netlist of `east`; the size check allows 150,000) | 145,349 logic cells, buffers and ties aside |
| ECO revisions | each ECO signed off, macros, pins, grid and clock tree kept | patches regenerated on the present RTL (`make eco_tree`, `make eco_base_fails` pass for both); not laid out | not signed off |

## Status

The RTL is frozen at commit `078858e`, and changes of function are ECOs
([eco/README.rst](eco/README.rst)).

Closed: the specification ([doc/](doc/index.rst)), the bit-exact reference
model and its vectors, the RTL at 16 lanes with the mends of
[runs/mend.rst](runs/mend.rst), the self-checking testbench with coverage
and mutants in CI, constraints for `func` and `shift`, the fixed outline
with its floorplan check, the pin plan on the required edges, the own
`clk_core` distribution ([runs/clock.rst](runs/clock.rst)), the power grid
(IR drop within 2% on both rails on the earlier layout), the detailed route
within the machine's 47 GB ([runs/pass4.rst](runs/pass4.rst)), and the
function side of both ECOs (rules, model, vectors, patches, bench).

Open:

- the layouts of the present RTL: the base revision's timing ECO stage, which stops on GRT-0703 (a pin
  that the incremental global route does not reach), and its second
  detailed route (about 2 h 30 min), then both
  ECO revisions from it (a full detailed route of about 2 h each) and the
  three whole sign-off runs (about 1.5 to 2 h each), which the 47 GB machine
  runs one at a time;
- a `make signoff` from a clean checkout, and the release (`v1.0`);
- legal width changes that still overrun (row "frames in a row" above);
- aims of the clock plan missed on the earlier layout: register skew 68.2 ps
  at SS (aim 60), insertion about 488 ps (aim 400), one SRAM clock 44.7 ps
  from the register mean (aim 30), 3,722 hold buffers after the tree (aim
  under 2,000);
- the cell count, about three times the requirement's estimate
  ([runs/sizing.rst](runs/sizing.rst));
- mutant survivors: two of 30 and three of 20 survive
  ([tb/README.rst](tb/README.rst), section Status);
- the hand-off views of the new revisions.

`flow/move_gaze_pins.tcl` moved the gaze pins of a clock-tree database of
the old pin plan; no build runs it, and it ran at `9feeb7b`.

## Tools

The project needs the machine's `signoff` command (the sign-off tool; only
its `SIGNOFF PASS` signs the design off), OpenROAD-flow-scripts in
`$FLOW_HOME` with OpenROAD and Yosys (with its built-in slang reader),
Verilator, Icarus Verilog, KLayout's Python module and ImageMagick for the
layout picture, Python 3 with NumPy, and Debian's `libjemalloc2`, whose
allocator the detailed route loads (`flow/flow.mk`, `FLOW_JEMALLOC`).
`.ci/run` installs the Debian packages that CI needs; CI does not route.

## Use

| command | what it does |
|---|---|
| `make ci` | the CI test: lint, vector check, bench, coverage and mutants through `signoff`, the flow through global placement, the floorplan check and `signoff run --early` |
| `make sim TEST=labels` | one bench run in Verilator |
| `make vectors` | regenerates `tests/cases` from the model |
| `make synth`, `make outline`, `make place` | the flow stages in `build/flow` |
| `make place_from_synth` | floorplan and global placement again from the saved synthesis |
| `make place_repair`, `make cts_from_placed`, `make cts_from_place`, `make cts_resume`, `make grt_from_cts`, `make route_from_grt`, `make finish_from_route`, `make gds_from_final` | each later stage from the saved database of the one before (`cts_from_place` is `place_repair` then `cts_from_placed`; the detailed route runs one iteration at a time at `FLOW_ROUTE_CORES`, 14, with jemalloc; [runs/pass4.rst](runs/pass4.rst)) |
| `make eco_tree ECO=eco1`, `make eco_function ECO=eco1`, `make eco_base_fails ECO=eco1` | the ECO's patched copy of the project in `build/eco`, its bench, coverage and mutants through `signoff`, and the check that its new case fails on the frozen RTL (also `ECO=eco2`) |
| `make place_report ET_PLACE_STAGE=3_place` | placement timing in both modes, after global placement or after repair and legalization |
| `make clock_report` | clock insertion and skew at the port registers and SRAM clock pins, every corner |
| `make -f flow/flow.mk skew_map` | `runs/skew_map.png`: the clock arrival of every `clk_core` register and SRAM clock pin at SS on the routed layout, from the sign-off run's extraction (`ET_SPEF_DIR`) |
| `make feed_points` | rewrites `signoff/eye_tracker.feed.toml`, the sign-off power sources at the bumps |
| `make base`, `make revisions` | the base revision (`east_base`: the routed layout `east`, sign-off's extraction of it and the timing ECO stage), then both functional ECOs from it (`east_eco1`, `east_eco2`) |
| `make signoff` | the three revisions from the RTL to GDS, the whole sign-off run and the project's own checks on each, and the hand-off views (`make release` applies the release bars) |
| `make judge_revisions`, `make eco_signoff ECO=eco1` | the judging part of `make signoff` alone, on the revisions already built; one ECO revision alone |
| `make final_checks` | the project's own checks on the final layout: four-state reset, scan flush, SLVT share, floorplan check, clock report |
| `make eco_from_final` | timing ECO on the routed layout `east` against the sign-off run's parasitics (`ET_ECO_SPEF`), then fill, final step and GDS as the base revision's variant `east_base` |
| `make views`, `make views_all` | the hand-off views of one routed variant (`ET_VARIANT`, default `east`; the base revision is `east_base`) or of all three revisions in `build/views/` ([runs/views.rst](runs/views.rst)) |
| `make eco_readiness` | free room, setup slack at SS and clock-leaf headroom around the two ECO regions of the routed base; fails under 60 ps at the rounding step |
| `make route_picture` | `runs/route.png` from the routed GDS |
| `make -f flow/flow.mk route_markers ET_ROUTE_ITER=1` | where the router's markers after an iteration lie: by kind, beside the M7 supply straps, by 20 um tile |
| `make checks_selftest` | the scan flush check on its generated passing and failing cases, the timing ECO stage's SPEF filter (`scripts/spef_drop_nets.py`) on a passing and a failing case, and the functional ECO stage's proofs (`tests/eco/eco_proof_test.tcl`: a wrong pair must be refuted) |
| `make eco_frozen_selftest` | the ECO revisions' check of macro places and power grid against the base (`scripts/check_eco_frozen.tcl`, run by `make eco_signoff`) on the CI placement (`ECO_FROZEN_DB`): it passes against itself and fails on a copy with one macro moved and one M9 strap cut |
| `make -f flow/flow.mk eco_picture ET_VARIANT=east_eco1` | `runs/<variant>_region.png`: the changed region of a functional ECO's routed layout, added cells in red and swapped cells in blue |

## Repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench and the SRAM and ICG simulation models |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/` | generated vectors (`cases/`), unit benches and the own checks' benches |
| `flow/` | constraints by mode, the ORFS configuration and its Tcl hooks |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | the specification, interface, floorplan, review and integration notes |
| `runs/` | the run table and records |
