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

The picture is the base revision `east_base` of the present RTL
(`078858e`), each standard cell coloured by its unit, the SRAM macros in
blue and the signal pins marked on the edges, with the gaze pins on both
notch edges. It was drawn by
`make -f flow/flow.mk layout_picture ET_VARIANT=east_base` from the layout
of [runs/mend.rst](runs/mend.rst).

**The base revision is signed off; the two ECO revisions are not.** The
RTL was mended after the earlier base revision's sign-off and is frozen
again at `078858e` ([runs/mend.rst](runs/mend.rst)). Its base revision
`east_base` (the layout `east`, the timing ECO stage, a second detailed
route and the threshold-voltage swap stage, flow of `998229e`) ended
SIGNOFF PASS in the whole sign-off run with `--record`, and the project's
own checks pass on it. The release bars have not been applied to it. Both
functional ECO stages have run on this base up to the global route; their
detailed routes, GDS and sign-off runs are open.

## Targets and results

The base revision's figures come from the whole
`signoff run signoff/eye_tracker.toml -D variant=east_base --record` at
`998229e` and from `make final_checks` on the same layout
([runs/mend.rst](runs/mend.rst), section Sign-off of the base revision).
The ECO revisions' figures come from `make eco_function` at `f79e895` and
from their functional ECO stages at `998229e`.

| target | requirement | base revision `east_base` (`078858e`) | ECO revisions `east_eco1`, `east_eco2` |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks passed, 6 not applicable), without the release bars | not run |
| function | the bench passes on the RTL and the netlists | bench 16 of 16 items; gate-level 24 of 24 runs on the synthesized and final netlists | bench 16 of 16 on each patched RTL; netlists not simulated |
| coverage | 90% of lines and branches | 98.3% of lines, 97.1% of branches | 98.3%, 97.1% for each |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 for each |
| equivalence | layout netlist equals its own RTL | pass (`equiv`: 24,063 registers and 34 outputs; `rtl`) | not run |
| throughput, latency | 16 core cycles a pixel, at most 350,000 cycles to the gaze packet | 16; 54,785 | not run |
| frames in a row | exact results for input within the line rule, any blanking, any window sizes | exact for width changes of 16-line frames down to W = 16 from W = 128, 256 and 512; a W = 16 frame of more than 16 lines right after W = 128 or 512, and W = 192 or 320 right after W = 512, overrun with bit 10 (specification, section Sequencer order) | the same RTL |
| pins | pixel input and `clk_pixel` on the west edge, gaze output on the two notch edges | 17 gaze pins on the notch's south edge, 18 on its west edge, `clk_pixel` on the west edge; the floorplan check passes on the final layout | kept by the ECO configurations' `[frozen]` table; not judged yet |
| outline | 122,000 to 122,612 um2, notched | 315.36 x 388.80 um, 122,612 um2 | the same outline |
| setup at SS | met, 1.0 GHz | +3.8 ps (TT +201.1, FF +288.1) | not routed |
| hold | met at SS, TT, FF | +1.1 ps at FF; SS +15.9, TT +8.0 | not routed |
| slew and capacitance | slew at most 320 ps | pass at every corner, worst 294.1 ps | not routed |
| clock slew at TT | at most 60 ps | 54.4 ps, none over | not routed |
| clock skew | 60 ps aimed at over all `clk_core` registers at SS, port registers within 50 ps | 72.0 ps (aim missed); port registers within 23.3 ps at every corner in `func` | not routed |
| static IR drop | at most 2% per rail (the block's share of 3%) | VSS 1.905%, VDD 1.356% | not run |
| DRC, LVS | clean | pass, pass | not run |
| power | reported | 69.33 mW on the workload run at TT | not run |
| own checks | four-state reset, scan flush of nine chains, SLVT share, floorplan check, ECO macros and grid | all pass, SLVT 0.02% | the macro and grid check passes its CI self-test and has not run on an ECO layout |
| cells | about 50,000 planned | 148,160 logic cells, buffers and ties aside (the size check allows 150,000) | not run |
| ECO changes | at most 300 cells added and 2% of instances moved | | stage to global route: ECO 1 97 cells added, 18 removed, none moved; ECO 2 192 added, 6 removed, none moved |

## Status

The RTL is frozen at commit `078858e`, and changes of function are ECOs
([eco/README.rst](eco/README.rst)).

Closed: the specification ([doc/](doc/index.rst)), the bit-exact reference
model and its vectors, the RTL at 16 lanes with the mends of
[runs/mend.rst](runs/mend.rst), the self-checking testbench with coverage
and mutants in CI, constraints for `func` and `shift`, the fixed outline
with its floorplan check, the pin plan on the required edges, the own
`clk_core` distribution ([runs/clock.rst](runs/clock.rst)), the power grid
(IR drop within 2% on both rails of the base revision), the detailed route
within the machine's 47 GB ([runs/pass4.rst](runs/pass4.rst)), the base
revision of the present RTL (SIGNOFF PASS) with its hand-off views
([runs/views.rst](runs/views.rst)), and the function side of both ECOs
(rules, model, vectors, patches, bench, coverage and mutants).

Open:

- both ECO revisions on the present base: the detailed route of each
  (about 1 h 45 min), its swap stage and GDS, then its whole sign-off run
  (about 2 h at `-j 6`) with the 2% IR bar and the macro and grid check
  (`make eco_signoff`); a route and a sign-off run do not fit together in
  the machine's 47 GB;
- a `make signoff` from a clean checkout, and the release (`v1.0`) with
  the release bars;
- legal width changes that still overrun (row "frames in a row" above);
- aims of the clock plan missed on the base revision: register skew 72.0 ps
  at SS (aim 60), mean insertion 486.0 ps (aim 400), one SRAM clock
  45.4 ps from the register mean (aim 30), 2,796 hold buffers in the tree
  stage's repair (aim under 2,000);
- the cell count, about three times the requirement's estimate
  ([runs/sizing.rst](runs/sizing.rst));
- mutant survivors: two of 30 and three of 20 survive
  ([tb/README.rst](tb/README.rst), section Status);
- the hand-off views of the ECO revisions.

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
| `make base`, `make revisions` | the base revision (`east_base`: the routed layout `east`, sign-off's extraction of it, the timing ECO stage, its detailed route and the threshold-voltage swap stage), then both functional ECOs from it (`east_eco1`, `east_eco2`) |
| `make signoff` | the three revisions from the RTL to GDS, the whole sign-off run and the project's own checks on each, and the hand-off views (`make release` applies the release bars) |
| `make judge_revisions`, `make eco_signoff ECO=eco1` | the judging part of `make signoff` alone, on the revisions already built; one ECO revision alone |
| `make final_checks` | the project's own checks on the final layout: four-state reset, scan flush, SLVT share, floorplan check, clock report |
| `make eco_from_final` | timing ECO on the routed layout `east` against the sign-off run's parasitics (`ET_ECO_SPEF`), then detailed route, fill, final step, threshold-voltage swap and GDS as the base revision's variant `east_base` |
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
