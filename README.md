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

The picture is the routed layout `east` of the present RTL (`a2e9904`),
before its timing ECO stage, each standard cell coloured by its unit, the
SRAM macros in blue and the signal pins marked on the edges, with the gaze
pins on both notch edges. It was drawn by
`make -f flow/flow.mk layout_picture ET_VARIANT=east` from the layout built
with the flow of `7b1ef91`.

**No revision of the present RTL is signed off.** The RTL was mended again
and is frozen at `a2e9904` ([runs/held_offer.rst](runs/held_offer.rst)): a
cut in the cycle of a stem pass's take no longer corrupts the stem feed's
count, and the sums of a frame of one group right behind a wide frame wait
for the solver instead of being dropped. Its layout `east` is routed with
no router violation, and its base revision `east_base` is built to GDS:
the timing ECO stage on the sign-off run's extraction of `east`, a second
detailed route with no router violation, the final step and the
threshold-voltage swap stage (12 cells to SLVT), which leaves setup and
hold met at the flow's own extraction. Both layouts were built a second
time from the same RTL and flow at `d5ec616`, with every stage figure as
before (section Second build of the same record).
Neither the whole sign-off run of the base revision nor either functional
ECO on it has run yet. The base revision of
`078858e` (`east_base`, flow of `998229e`) ended SIGNOFF PASS in a whole
sign-off run with `--record`; its figures are kept in the table below as
the last signed-off layout.

## Targets and results

The present RTL's function figures come from `make function` at `85993b6`
(RTL of `a2e9904`, `SIGNOFF_CORES=4`, beside a placement run; 18 min), the
ECO function figures from `make eco_function` at `5672eed` (ECO 1) and
`6809541` (ECO 2), and its layout
figures from the flow's own reports on `east`, the sign-off tool's
`slack` check on the routed `east` and `make clock_report` with that run's
extraction ([runs/held_offer.rst](runs/held_offer.rst), section Layout;
[runs/clock_skew.rst](runs/clock_skew.rst), section Tree stage of
a2e9904). The figures of `east_base` come from its second build and from
a part of the sign-off run on it (`--only slack,clocks,electrical,ir`)
and `make xcheck_final scan_flush_final vt_final check_final clock_final` at
`d5ec616` (`clock_final` at `64d59ee`, which changed only documents)
([runs/held_offer.rst](runs/held_offer.rst), section Second build). The column of `078858e` comes from the
whole `signoff run signoff/eye_tracker.toml -D variant=east_base --record`
at `998229e` and from `make final_checks` on the same layout
([runs/mend.rst](runs/mend.rst), section Sign-off of the base revision).

| target | requirement | present RTL `a2e9904` | base revision `east_base` of `078858e` (signed off) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | not run | SIGNOFF PASS (28 checks passed, 6 not applicable), without the release bars |
| function | the bench passes on the RTL and the netlists | bench 16 of 16 items (`rtl_simulation_s` 39.1); netlists not simulated | bench 16 of 16 items; gate-level 24 of 24 runs |
| coverage | 90% of lines and branches | 98.7% of lines, 97.5% of branches | 98.3%, 97.1% |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30, 19 of 20 | 28 of 30, 17 of 20 |
| equivalence | layout netlist equals its own RTL | not run | pass (`equiv`: 24,063 registers and 34 outputs; `rtl`) |
| throughput, latency | 16 core cycles a pixel, at most 350,000 cycles to the gaze packet | 16; 54,785 (bench, `workload`), at most 57,662 over all runs | 16; 54,785 |
| frames in a row | exact results for input within the line rule and the frame period, any blanking, cuts and window sizes | exact in every bench case, among them a 16 x 8 frame right behind a 512 x 16 and a 256 x 16 frame, W = 512 followed by 16, 192 and 320, cuts right behind a wide frame and cuts behind a frame that the network still works on; every cut frame of the bench gets its packet; the stem feed's unit bench cuts in the cycle of a pass's take ([runs/held_offer.rst](runs/held_offer.rst)) | a W = 16 frame of more than 16 lines after W = 128 or 512, and W = 192 or 320 after 512, overran; cuts behind a busy stem shifted later frames |
| ECO functions | each patch's own run and the base runs pass on the patched RTL | both patches written again at `1810cac`; `make eco_function` passes for both: bench 16 of 16 (`rtl_simulation_s` 40.5 and 38.9), 98.7% and 97.5%, 28 of 30 and 19 of 20 for each; each ECO's own run fails on the base RTL ([eco/README.rst](eco/README.rst), section Runs) | 16 of 16, 98.3%, 97.1%, 28 of 30 and 17 of 20 for each |
| pins | pixel input and `clk_pixel` on the west edge, gaze output on the two notch edges | the floorplan check on the final `east_base`: 17 gaze pins on the notch's south edge, 18 on its west edge, `clk_pixel` 1.92 um from the pixel pins on the west edge | 17 gaze pins on the notch's south edge, 18 on its west edge, `clk_pixel` on the west edge; the floorplan check passes on the final layout |
| outline | 122,000 to 122,612 um2, notched, 46% utilization at the floorplan | the same outline; 46.49% at the floorplan | 315.36 x 388.80 um, 122,612 um2 |
| setup at SS | met, 1.0 GHz | `east_base`: +3.0 ps in a part of the sign-off run (`slack`, 42 of 42 items pass; TT +209.5, FF +300.9); routed `east`: -18.8 ps in sign-off's `slack` (20 endpoints; TT +220.5, FF +309.5); the timing ECO stage of `east_base` reached -2.7 ps at the placement estimate, and `east_base` reads +3.0 ps at the final step's extraction after 12 SLVT swaps (-22.5 ps, TNS -136.8 ps before them) | +3.8 ps (TT +201.1, FF +288.1) |
| hold | met at SS, TT, FF | `east_base`: +7.0 ps at FF, +16.1 at SS, +13.6 at TT in the same part of the sign-off run; routed `east`: -8.7 ps at SS, -7.0 ps at FF (13 endpoints), +0.5 ps at TT in sign-off's `slack`; +10.0 ps after the timing ECO stage at the placement estimate; +3.0 ps at the final step of `east_base`, before and after the swaps | +1.1 ps at FF; SS +15.9, TT +8.0 |
| slew and capacitance | slew at most 320 ps | `east_base`: `electrical` passes 13 of 13 items in the part of the sign-off run | pass at every corner, worst 294.1 ps |
| clock slew at TT | at most 60 ps | `east_base`: 62.8 ps, 6 of 24,311 pins over (missed), at one leaf of the gated `fill_clk` whose driver stands about 30 um from its registers ([runs/held_offer.rst](runs/held_offer.rst), section Second build) | 54.4 ps, none over |
| clock skew | 60 ps aimed at over all `clk_core` registers at SS, port registers within 50 ps | `east_base` with the extraction of the part of the sign-off run: 49.3 ps at SS (FF 52.3), SRAM clocks -22.0 to -5.6 ps from the register mean, port registers within 24.2 ps (SS) and 36.3 ps (FF); routed `east` with sign-off's extraction: 67.6 ps at SS (FF 62.3), the latest register 12.9 ps after the next and 123 um from its leaf copy, which the timing ECO stage of `east_base` moves; SRAM clocks -20.9 to -5.4 ps from the register mean; port registers within 24.6 ps (SS) and 34.8 ps (FF); tree stage 65.2 ps with placement parasitics; `east_base` with the final step's extraction: 49.3 ps at SS (FF 52.3), SRAM clocks -22.0 to -5.6 ps, port registers within 24.2 ps (SS) and 36.3 ps (FF) | 72.0 ps (aim missed); port registers within 23.3 ps at every corner in `func` |
| static IR drop | at most 2% per rail (the block's share of 3%) | `east_base`: VSS 1.905%, VDD 1.356% in the part of the sign-off run (`ir` passes) | VSS 1.905%, VDD 1.356% |
| DRC, LVS | clean | not run | pass, pass |
| power | reported | not run | 69.33 mW on the workload run at TT |
| own checks | four-state reset, scan flush of nine chains, SLVT share, floorplan check, ECO macros and grid | on `east_base`: four-state reset pass, scan flush of nine chains pass, SLVT 0.01%, floorplan check 0 violations on the final layout; the macro and grid check passes its CI self-test and has not run on an ECO revision | all pass, SLVT 0.02% |
| cells | about 50,000 planned | 177,971 instances in the routed `east` and 178,307 in `east_base` besides filler and decap cells (163,376 cells after the global route of `east`) | 148,160 logic cells, buffers and ties aside (the size check allows 150,000) |
| ECO changes | at most 300 cells added and 2% of instances moved | not run | stage to global route only: ECO 1 97 cells added, 18 removed, none moved; ECO 2 192 added, 6 removed, none moved |

## Status

The RTL is frozen at commit `a2e9904`, and changes of function are ECOs
([eco/README.rst](eco/README.rst)).

Closed: the specification ([doc/](doc/index.rst)), the bit-exact reference
model and its vectors, the RTL at 16 lanes with the mends of
[runs/mend.rst](runs/mend.rst), [runs/frames.rst](runs/frames.rst) and
[runs/held_offer.rst](runs/held_offer.rst), the self-checking testbench
with coverage and mutants in CI, the stem feed's unit bench in CI,
constraints for `func` and `shift`, the fixed outline with its floorplan
check (46.49% at the floorplan), the pin plan on the required edges, the
own `clk_core` distribution ([runs/clock.rst](runs/clock.rst)), the power
grid (IR drop within 2% on both rails of the base revision of `078858e`),
the detailed route within the machine's 47 GB
([runs/pass4.rst](runs/pass4.rst)), and the function side of both ECOs
(rules, model, vectors, patches).

Open:

- the base revision's clock slew at TT: 62.8 ps at 6 pins of one leaf of
  the gated `fill_clk`, over the 60 ps limit, in a part of the sign-off
  run; not mended;
- the base revision's whole sign-off run with `--record` (about 2 h) and
  `make final_checks`;
- both ECO revisions on that base: the functional ECO stage, the detailed
  route of each (about 1 h 45 min), its swap stage and GDS, then its whole
  sign-off run (about 2 h at `-j 6`) with the 2% IR bar and the macro and
  grid check (`make eco_signoff`); a route and a sign-off run do not fit
  together in the machine's 47 GB; the ECO configurations take the new
  base's 178,307 instances for `cells_moved_pct`;
- the clock plan's aims: register skew 60 ps at SS and SRAM clocks within
  30 ps of the register mean, or at least the 68.2 ps and 44.7 ps of the
  base revision before `078858e`; the tree stage of the new `east` gave
  65.2 ps, with its ends set by the leaf copies of `flow/cts_post.tcl`,
  which copy a leaf for stranded registers that lie far apart
  ([runs/clock_skew.rst](runs/clock_skew.rst)); the mean insertion (aim
  400 ps) and the hold buffers of the tree stage (aim under 2,000; 4,202)
  stay open;
- a `make signoff` from a clean checkout, and the release (`v1.0`) with
  the release bars;
- the cell count, about three times the requirement's estimate
  ([runs/sizing.rst](runs/sizing.rst));
- mutant survivors: two of 30 and one of 20 survive
  ([tb/README.rst](tb/README.rst), section Status);
- the bench's run time: `rtl_simulation_s` 39.1 s in `make function` and
  40.5 s in `make eco_function ECO=eco1`, at the 40 s that the tool's
  guide asks for all runs together, which slows gate-level simulation and
  mutants;
- the hand-off views of every revision of `a2e9904`.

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
| `make ci` | the CI test: lint, vector check, the stem feed's unit bench, bench, coverage and mutants through `signoff`, the flow through global placement, the floorplan check and `signoff run --early` |
| `make unit` | the stem feed's unit bench at 16 and 32 lanes, and its failing case (`tests/unit/stem_feed`) |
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
