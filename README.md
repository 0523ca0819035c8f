# Eye-tracking engine

`eye_tracker` is the near-sensor eye-tracking engine of an AR-glasses eye
camera. It receives the camera's 640 x 400, 10-bit pixel stream at 200 frames
a second, labels every pixel of a configured window as pupil, iris, glint or
background with an INT8 encoder-decoder network on 16 MAC lanes, accumulates
boundary and region statistics, fits the pupil ellipse in FP32 and sends one
gaze packet per frame on AXI4-Stream. It is one flat ASAP7 block with twelve
SRAM macros on an L-shaped outline (the northeast quarter is notched out for
the CSI-2 transmitter), timed at 1.0 GHz at SS, 0.63 V, 100 C.

![placement](runs/place_east.png)

The picture is the placement of the kept arrangement after repair and
legalization, from the run in [runs/arrangements.rst](runs/arrangements.rst):
macros in blue, the MAC lanes dark orange, the rest of the CNN engine light
orange, the statistics unit green, the solver purple.

## Targets and results

Each figure names the commit it comes from.

| target | requirement | measured | source |
|---|---|---|---|
| function | the bench passes on the RTL | 12 of 12 runs pass | `signoff run --only lock,design,bench,coverage,mutants` at `1f48890` |
| coverage | 90% of lines and branches | 97.9% of lines, 96.3% of branches | the same run |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 18 of 20 | the same run |
| throughput | one pixel per 16 core cycles | 16 (`bench_cycles_per_pixel`) | bench run `workload`, `1f48890` |
| gaze latency | at most 350,000 core cycles | 54,785 | bench run `workload`, `1f48890` |
| size | about 50,000 cells | 165,106 cells at 16 lanes | synthesis of `1f48890`; [runs/sizing.rst](runs/sizing.rst) |
| outline | 46% utilization, notched | 311.04 x 388.80 um box in use; 315.36 x 388.80 um for 46.0% on the frozen netlist | `make outline` at `1f48890`; [doc/floorplan.rst](doc/floorplan.rst) |
| core clock | 1.0 GHz at SS with OCV, WNS >= -50 ps after placement | -23.1 ps after placement repair (`east`) | [runs/arrangements.rst](runs/arrangements.rst), `1f48890` |
| after the clock tree | setup and hold met | WNS -4.8 ps, TNS -5.9 ps, hold +7.7 ps (`func`, placement parasitics), 8,234 hold buffers | [runs/route.rst](runs/route.rst), `1f48890` with the flow of `0a75207` |
| global route | no overflow | 0 overflow, 1,475,857 um of wire | [runs/route.rst](runs/route.rst), flow of `9feeb7b` |
| SLVT share | at most 32% of cells | 0% (LVT only) | `scripts/check_vt.tcl` on the synthesized netlist |
| static IR drop | within 3% per rail | not measured | |

## Status

The RTL is frozen at commit `54d6e9a`: every run since uses it unchanged,
and changes of function from here on are ECOs.

Closed: the specification ([doc/](doc/index.rst)), the bit-exact reference
model and its vectors, the full RTL at 16 lanes, the self-checking testbench
(all twelve runs pass on the RTL and on the RTL as Yosys reads it, with
coverage and mutants in CI), constraints for the `func` and `shift` modes,
the floorplan, power grid and scan scripts, the flow through global
placement with its floorplan check and `signoff run --early` in CI, placed
timing within the -50 ps bound, the comparison of the two macro
arrangements at global route (`east` is kept), the flow through the clock
tree and global route, and the stage targets and `make signoff` for the
rest (written, not yet run to the end).

Open:

- the first full pass: the clock tree and global route of `east` are done
  (hold met after the tree, no overflow), and its detailed route was
  stopped in its second iteration, unfinished; GDS and the whole sign-off
  run are still to come ([runs/route.rst](runs/route.rst)), so no sign-off item is
  listed in `signoff/pending` yet;
- clock skew: 219 ps over the `clk_core` registers and 14 port registers
  more than 50 ps from the mean after the tree, and -76.8 ps of setup at
  global route behind a clock gate in the argmax unit;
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
