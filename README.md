# Eye-tracking engine

`eye_tracker` is the near-sensor eye-tracking engine of an AR-glasses eye
camera. It receives the camera's 640 x 400, 10-bit pixel stream at 200 frames
a second, labels every pixel of a configured window as pupil, iris, glint or
background with an INT8 encoder-decoder network on 16 MAC lanes, accumulates
boundary and region statistics, fits the pupil ellipse in FP32 and sends one
gaze packet per frame on AXI4-Stream. It is one flat ASAP7 block with twelve
SRAM macros on an L-shaped outline (the northeast quarter is notched out for
the CSI-2 transmitter), timed at 1.0 GHz at SS, 0.63 V, 100 C.

![routed layout](runs/route.png)

The picture is the routed GDS of the kept arrangement (`east`), signal
routing layers M2 to M7, drawn by `make route_picture` from the layout of
the first full pass ([runs/route.rst](runs/route.rst)); the placement by
unit is in [runs/place_east.png](runs/place_east.png).

## Targets and results

Each figure names the commit it comes from.

| target | requirement | measured | source |
|---|---|---|---|
| function | the bench passes on the RTL and the netlists | 12 of 12 runs pass on the RTL; 24 of 24 gate-level runs on the synthesized and the routed netlist | the whole `signoff run` on the routed layout (RTL of `1f48890`, flow of `8263f78`) |
| coverage | 90% of lines and branches | 97.9% of lines, 96.4% of branches | the same run |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 18 of 20 | the same run |
| throughput | one pixel per 16 core cycles | 16 (`bench_cycles_per_pixel`) | bench run `workload`, `1f48890` |
| gaze latency | at most 350,000 core cycles | 54,785 | bench run `workload`, `1f48890` |
| size | about 50,000 cells | 165,106 cells at 16 lanes | synthesis of `1f48890`; [runs/sizing.rst](runs/sizing.rst) |
| outline | 46% utilization, notched | 311.04 x 388.80 um box in use: 47.3% of the L-shaped core without fill on the routed layout; 315.36 x 388.80 um for 46.0% on the frozen netlist | `make outline` at `1f48890`; `scripts/check_floorplan.tcl` on the routed layout; [doc/floorplan.rst](doc/floorplan.rst) |
| core clock | 1.0 GHz at SS with OCV, WNS >= -50 ps after placement | -23.1 ps after placement repair (`east`) | [runs/arrangements.rst](runs/arrangements.rst), `1f48890` |
| after the clock tree | setup and hold met | WNS -4.8 ps, TNS -5.9 ps, hold +7.7 ps (`func`, placement parasitics), 8,234 hold buffers | [runs/route.rst](runs/route.rst), `1f48890` with the flow of `0a75207` |
| routed layout | setup and hold met at SS, TT, FF | setup -32.9 ps (161 endpoints, TNS -2.18 ns), hold -29.3 ps at SS, -14.3 ps at FF; 0 router violations, 1,186,347 um of wire | whole `signoff run` on the GDS of `1f48890` with the flow of `8263f78`; [runs/route.rst](runs/route.rst) |
| second pass, routed | setup and hold met at SS, TT, FF | WNS -83.7 ps, TNS -28.07 ns, hold -21.6 ps (final step's own extraction, no repair after the tree's); 0 router violations, 1,208,442 um of wire | `make layout` from a clean checkout, RTL of `54d6e9a`, flow of `fe83bba`; [runs/pass2.rst](runs/pass2.rst) |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; crossings, ir, drc, slack, clocks and electrical fail (each item in `signoff/pending`; crossings passes alone since its entries were added) | the same run |
| global route | no overflow | 0 overflow, 1,475,857 um of wire | [runs/route.rst](runs/route.rst), flow of `9feeb7b` |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | `scripts/check_vt.tcl` on the routed layout (`make final_checks`) |
| static IR drop | within 3% per rail | 8.10% VSS, 5.29% VDD | the sign-off run above, feed points at the bumps |

## Status

The RTL is frozen at commit `54d6e9a`: every run since uses it unchanged,
and changes of function from here on are ECOs.

Closed: the specification ([doc/](doc/index.rst)), the bit-exact reference
model and its vectors, the full RTL at 16 lanes, the self-checking testbench
(all twelve runs pass on the RTL, and on the synthesized and routed
netlists in the sign-off gate-level runs, with coverage and mutants in CI),
constraints for the `func` and `shift` modes, the floorplan, power grid and
scan scripts, the comparison of the two macro arrangements (`east` is
kept), and the first full pass: scan, clock tree, global and detailed
route (no overflow, 0 router violations), fill, GDS, the whole sign-off run
in both modes at SS, TT and FF ([runs/route.rst](runs/route.rst)), and the
project's own checks on the routed layout (four-state reset, scan flush of
all nine chains, SLVT share, utilization of the L-shaped core and pin
sides: all pass).

Open, each failing sign-off item with its figure in `signoff/pending`:

- timing: setup -32.9 ps at SS (argmax unit, behind a clock gate; 192 ps of
  register skew), hold -29.3 ps at SS from the weight macros (clocked
  187 ps early) and -14.3 ps at FF, 64 data pins and 2 clock pins over
  their slew limits. The scripted timing ECO (`make eco_from_final`) ran
  on that layout as far as its detailed route (+0.8 ps setup and +5.0 ps
  hold estimated from global routes, flow of `64b766d`,
  [runs/pass2.rst](runs/pass2.rst)), which was cut off; no ECO result is
  signed;
- power grid: static IR drop 8.1% (VSS) and 5.3% (VDD) against 3%, and
  five DRC markers (M6.W.2) on the M6 pads of the SRAM grid's via stacks.
  The grid now has M7 straps every 12.5 um per net and at most two cut rows
  in those stacks (`flow/pdn.tcl`, commit `c90afa7`); neither the IR drop
  nor the DRC of the new grid has been measured by the sign-off tool yet;
- the second pass ([runs/pass2.rst](runs/pass2.rst)): `make layout`, the
  first part of `make signoff`, ran from a clean checkout with the new grid
  and the weight macros on register-tree leaves (now 522 and 540 ps
  against a target of 535 ps). After the tree its repair ended at WNS
  -28.5 ps: the register tree's leaves spread from 553 to 687 ps at SS and
  every gated subtree arrives 20 to 100 ps before the register tree's mean.
  It reached GDS with 0 router violations, and the project's own checks
  on it pass (four-state reset, scan flush, SLVT share, floorplan check);
  the final step's own extraction gives WNS -83.7 ps, TNS -28.07 ns, hold
  -21.6 ps and 347 pins over the slew limit, with no repair after the
  tree's (picture [runs/route_pass2.png](runs/route_pass2.png)). The sign-off part of `make signoff` has not run on it;
- crossings: the configuration had no `[[crossing]]` entries in the
  recorded run; they were added after it, and `signoff run --only
  crossings` on the same layout passes them (a whole run is still to
  show it);
- the sign-off tool reports core area and utilization over the core's
  bounding box, notch included (35.2%); the project's floorplan check gives
  47.3% over the L;
- the flow's repair after global route is off (`SKIP_INCREMENTAL_REPAIR`):
  its incremental route stopped on `GRT-0116` after 14 buffers;
- the cell count is three times the requirement's estimate
  ([runs/sizing.rst](runs/sizing.rst));
- mutant survivors: two of 30 and two of 20 survive, none of which changes
  the ports in specified operation ([tb/README.rst](tb/README.rst), section
  Status);
- the ECOs.

The design is not signed off.

## Tools

The project needs the machine's `signoff` command (the sign-off tool; only
its `SIGNOFF PASS` signs the design off), OpenROAD-flow-scripts in
`$FLOW_HOME` with OpenROAD and Yosys (with its built-in slang reader),
Verilator, Icarus Verilog, KLayout's Python module and ImageMagick for the
layout picture, and Python 3 with NumPy. `.ci/run` installs the Debian
packages that CI needs.

## Use

| command | what it does |
|---|---|
| `make ci` | the CI test: lint, vector check, bench, coverage and mutants through `signoff`, the flow through global placement, the floorplan check and `signoff run --early` |
| `make sim TEST=labels` | one bench run in Verilator |
| `make vectors` | regenerates `tests/cases` from the model |
| `make synth`, `make outline`, `make place` | the flow stages in `build/flow` |
| `make place_from_synth` | floorplan and global placement again from the saved synthesis |
| `make cts_from_place`, `make cts_resume`, `make grt_from_cts`, `make route_from_grt`, `make finish_from_route`, `make gds_from_final` | each later stage from the saved database of the one before |
| `make place_report ET_PLACE_STAGE=3_place` | placement timing in both modes, after global placement or after repair and legalization |
| `make clock_report` | clock insertion and skew at the port registers and SRAM clock pins, every corner |
| `make feed_points` | rewrites `signoff/eye_tracker.feed.toml`, the sign-off power sources at the bumps |
| `make signoff` | the level from the RTL to GDS, the whole sign-off run and the project's own checks on the final layout |
| `make final_checks` | the project's own checks on the final layout: four-state reset, scan flush, SLVT share, floorplan check, clock report |
| `make eco_from_final` | timing ECO on the routed layout against the sign-off run's parasitics, then fill, final step and GDS as variant `east_eco` |
| `make route_picture` | `runs/route.png` from the routed GDS |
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
