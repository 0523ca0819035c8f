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

The picture is the routed database of the fixed outline (arrangement
`east`), each standard cell coloured by its unit, the SRAM macros in blue and
the signal pins marked on the edges, drawn by `make layout_picture` from the
layout of [runs/pass3.rst](runs/pass3.rst) (flow of `afb4faf`).

## Targets and results

Each figure names the commit it comes from.

| target | requirement | measured | source |
|---|---|---|---|
| function | the bench passes on the RTL and the netlists | 12 of 12 runs pass on the RTL; 24 of 24 gate-level runs on the synthesized and the routed netlist | the whole `signoff run` on the routed layout (RTL of `1f48890`, flow of `8263f78`) |
| coverage | 90% of lines and branches | 97.9% of lines, 96.4% of branches | the same run |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 18 of 20 | the same run |
| ECO 1 and ECO 2, function | each ECO's bench, coverage and mutants pass, and its new case fails on the base | for each: bench 16 of 16 items (its new case included, one base run moved to an extra bench), 97.9% of lines, 96.4% of branches, mutants 28 of 30 and 18 of 20; `eco1_glints` and `eco2_rounding` fail on the frozen RTL | `make eco_function` and `make eco_base_fails` at `7239ef1`; [eco/README.rst](eco/README.rst) |
| throughput | one pixel per 16 core cycles | 16 (`bench_cycles_per_pixel`) | bench run `workload`, `1f48890` |
| gaze latency | at most 350,000 core cycles | 54,785 | bench run `workload`, `1f48890` |
| size | about 50,000 cells | 165,106 cells at 16 lanes | synthesis of `1f48890`; [runs/sizing.rst](runs/sizing.rst) |
| outline | 46% utilization, notched, fixed at RTL freeze | 315.36 x 388.80 um box (122,612 um2, goal 122,000 to 122,612), notch 157.68 x 194.40 um; 45.8% of the L-shaped core at the floorplan. The routed layouts so far used the earlier 311.04 um box | floorplan check on the floorplan of `5c05e0a`; [doc/floorplan.rst](doc/floorplan.rst) |
| core clock | 1.0 GHz at SS with OCV, WNS >= -50 ps after placement | -23.1 ps after placement repair (`east`) | [runs/arrangements.rst](runs/arrangements.rst), `1f48890` |
| after the clock tree | setup and hold met; skew at most 60 ps, about 400 ps of insertion, under 2,000 hold buffers | own clock plan on the fixed outline and the new grid: 50.2 ps of register skew and 504.5 ps mean insertion at SS, port registers within 10.0 ps of the mean, every SRAM clock within 26.2 ps, 3,722 hold buffers; WNS -21.3 ps, TNS -0.14 ns, hold +5.8 ps (`func`, placement parasitics). The stock tree of the second pass had 216.8 ps of skew and 9,079 hold buffers | `make clock_report` on the tree of the flow of `09b1a8f`, rebuilt from the floorplan; [runs/clock.rst](runs/clock.rst) |
| routed layout | setup and hold met at SS, TT, FF | setup -32.9 ps (161 endpoints, TNS -2.18 ns), hold -29.3 ps at SS, -14.3 ps at FF; 0 router violations, 1,186,347 um of wire | whole `signoff run` on the GDS of `1f48890` with the flow of `8263f78`; [runs/route.rst](runs/route.rst) |
| second pass, routed | setup and hold met at SS, TT, FF | WNS -83.7 ps, TNS -28.07 ns, hold -21.6 ps (final step's own extraction, no repair after the tree's); 0 router violations, 1,208,442 um of wire | `make layout` from a clean checkout, RTL of `54d6e9a`, flow of `fe83bba`; [runs/pass2.rst](runs/pass2.rst) |
| third pass, routed (fixed outline, own clock plan, new grid) | setup and hold met at SS, TT, FF | WNS -18.1 ps, TNS -0.22 ns, hold -10.6 ps (final step's own extraction, read for both corners); 0 router violations, 1,212,537 um of wire; detailed route 4 h 10 min at 10 threads, 47.1 GB peak | `make -f flow/flow.mk route_from_grt finish_from_route gds_from_final`, flow of `afb4faf` with the net renaming of the final step; [runs/pass3.rst](runs/pass3.rst) |
| sign-off reading of the third pass | setup and hold met, slew at most 320 ps | `slack`: setup -18.1 ps at SS (28 endpoints, -0.215 ns, in `u_fit`), hold met at SS and TT, -7.0 ps at FF (85 endpoints, into the weight macro's write data); `electrical`: 56 / 37 / 37 pins over 320 ps (SS / TT / FF), worst 378.8 ps; `clocks`: skew and port registers pass, clock slew at TT 80.6 ps on 13 pins (limit 60) | `signoff run --only slack,clocks,electrical` on the third pass at `67fda3e`; [runs/pass3.rst](runs/pass3.rst) |
| fourth pass, routed (the third pass rebuilt on a replaced machine) | setup and hold met at SS, TT, FF; the router within the machine's 47 GB | the same figures as the third pass up to the global route; detailed route in steps with jemalloc at 14 threads: 0 router violations, 1,215,961 um of wire, 1 h 30 min, 44.8 GB peak; final step WNS -13.3 ps, TNS -0.161 ns, hold -8.1 ps (one extraction); `make final_checks`: four-state reset, scan flush, SLVT share (0%) and floorplan check pass, extracted register skew 69.9 ps at SS | `make -f flow/flow.mk route_from_grt finish_from_route gds_from_final`, flow of `b3e93da`; [runs/pass4.rst](runs/pass4.rst) |
| sign-off reading of the fourth pass | setup and hold met, slew at most 320 ps | `slack`: setup -13.3 ps at SS (27 endpoints, -0.161 ns, in `u_stats/u_pupil`), hold met at SS and TT, -4.6 ps at FF (43 endpoints, into the weight macro's write data); `electrical`: 59 / 26 / 24 pins over 320 ps (SS / TT / FF), worst 388.1 ps; `clocks`: skew and port registers pass, clock slew at TT 78.2 ps on 25 pins (limit 60) | `signoff run --only slack` and `--only clocks,electrical` on the fourth pass, flow of `b3e93da`; [runs/pass4.rst](runs/pass4.rst) |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; crossings, ir, drc, slack, clocks and electrical fail (each item in `signoff/pending`; crossings passes alone since its entries were added) | the same run |
| global route | no overflow, setup and hold near met | the layout rebuilt with the committed flow, repair after global route on: 0 overflow, 1,498,011 um of wire, setup -38.8 ps (42 endpoints in `u_stats/u_pupil`), hold +7.4 ps (global-route parasitics) | `make grt_from_cts` on the tree of the flow of `09b1a8f`; [runs/clock.rst](runs/clock.rst) |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | `scripts/check_vt.tcl` on the routed layout (`make final_checks`) |
| static IR drop | within 3% per rail | 1.90% VSS (13.3 mV at `u_l3b`), 1.36% VDD on the routed fourth pass: passes | sign-off `ir` alone on the fourth pass, flow of `b3e93da`; [runs/pass4.rst](runs/pass4.rst), [runs/ir.rst](runs/ir.rst) |

## Status

The RTL is frozen at commit `54d6e9a`: every run since uses it unchanged,
and changes of function from here on are ECOs.

Closed: the specification ([doc/](doc/index.rst)), the bit-exact reference
model and its vectors, the full RTL at 16 lanes, the self-checking testbench
(all twelve runs pass on the RTL, and on the synthesized and routed
netlists in the sign-off gate-level runs, with coverage and mutants in CI),
constraints for the `func` and `shift` modes, the floorplan, power grid and
scan scripts, the comparison of the two macro arrangements (`east` is
kept), two full passes to GDS ([runs/route.rst](runs/route.rst),
[runs/pass2.rst](runs/pass2.rst)) with the whole sign-off run on the first,
and the function side of both ECOs: the rules, the model behind switches,
vectors, patches and their bench, coverage and mutant runs
([eco/README.rst](eco/README.rst)).

Done since the second pass:

- the outline is the fixed 315.36 x 388.80 um box, held by the floorplan
  check (box, notch and 46 +- 0.5% at the floorplan);
- the clock distribution of `clk_core` is the project's own
  ([runs/clock.rst](runs/clock.rst)): register skew at SS fell from
  216.8 to 50.2 ps and the tree stage's hold buffers from 9,079 to 3,722;
- the power grid was derived again ([runs/ir.rst](runs/ir.rst)): the
  sign-off `ir` check gives 1.89% (VSS) and 1.76% (VDD) on a trial layout
  and 1.90% and 1.36% on the routed fourth pass, within the 3% limit,
  and the drc check alone cleared M6.W.2 on the second pass;
- slew repair after the tree with 30% and 20% margins
  ([runs/fanout.rst](runs/fanout.rst)), and the repair after global route
  ([runs/grt_repair.rst](runs/grt_repair.rst));
- the detailed route within the machine's 47 GB without swap, in 1 h
  30 min ([runs/pass4.rst](runs/pass4.rst));
- a third pass with all of these from the floorplan to GDS
  ([runs/pass3.rst](runs/pass3.rst)): 0 router violations, and WNS
  -18.1 ps, hold -10.6 ps with the final step's own extraction, after the
  final step renamed 640 clock nets whose names clashed with their buffers'
  and hid their parasitics;
- scripts for the hand-off views (`make views`), the pin list, the layout
  picture and the ECO readiness report, each tried on another layout
  ([runs/views.rst](runs/views.rst)).

Open, each failing sign-off item with its figure in `signoff/pending`:

- sign-off's `slack`, `electrical` and `clocks` checks on the fourth
  pass (the layout rebuilt from the RTL on a replaced machine, identical to
  the third up to the global route): setup misses by 13.3 ps at SS and hold
  by 4.6 ps at FF, 59 pins at SS exceed the slew limit, and 25 clock pins
  exceed 60 ps of slew at TT (worst 78.2 ps)
  ([runs/pass4.rst](runs/pass4.rst));
- the base revision `east_base`: the timing ECO stage (`make
  eco_from_final`) repaired the fourth pass to setup +2.8 ps, hold +5.0 ps
  and TNS 0 by its own estimate (useful skew on 11 leaves, 247 hold
  buffers), but its incremental detailed route stopped on DRT-1231 and ran
  out of memory. The stage now routes the whole layout again from its
  guides, one iteration at a time, which has not run on this block
  ([runs/pass4.rst](runs/pass4.rst)); nothing of `east_base` is routed or
  signed;
  DRC and the rest of the whole run have not read the third or fourth
  pass (static IR drop passes on the fourth: 1.90% VSS, 1.36% VDD);
- insertion delay is about 505 ps against the 400 ps aimed at, because the
  south-edge port is about 390 um of trunk from the north-west taps, and
  the tree stage leaves 3,722 hold buffers against the 2,000 aimed at;
- the detailed router's first-iteration markers crowd over the columns of
  M2-to-M7 via stacks under the M7 supply straps (37.6% of the markers
  after iteration 1 within 0.4 um of a strap, 24.9% of the width) and are
  mostly on M2 and M3; thinning the stacks trades against the IR drop and
  has not been tried. The router now fits the machine: one iteration at a
  time, workers of 5 gcells in the first three iterations and jemalloc,
  44.8 GB peak and 1 h 30 min at 14 threads, where the C library's
  allocator kept freed memory and ran out ([runs/pass4.rst](runs/pass4.rst));
- the ECO layouts: the functional ECO stage ran on the third pass up to the
  incremental global route (ECO 1: 60 cells added, ECO 2: 182, none moved;
  [runs/eco.rst](runs/eco.rst)), and neither ECO has been detail-routed;
- the hand-off views on the routed base (the ECO readiness report passes
  on it: 565.5 and 584.3 ps of setup slack at the two rounding steps);
- the cell count is three times the requirement's estimate
  ([runs/sizing.rst](runs/sizing.rst));
- mutant survivors: two of 30 and two of 20 survive, none of which changes
  the ports in specified operation ([tb/README.rst](tb/README.rst), section
  Status);
- the release.

The design is not signed off.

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
| `make checks_selftest` | the scan flush check on its generated passing and failing cases |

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
