# Eye-tracking engine

`eye_tracker` is the near-sensor eye-tracking engine of an AR-glasses eye
camera. It receives the camera's 640 x 400, 10-bit pixel stream at 200 frames
a second, labels every pixel of a configured window as pupil, iris, glint or
background with an INT8 encoder-decoder network on 16 MAC lanes, accumulates
boundary and region statistics, fits the pupil ellipse in FP32 and sends one
gaze packet per frame on AXI4-Stream. It is one flat ASAP7 block with twelve
SRAM macros on a notched outline, timed at 1.0 GHz at SS, 0.63 V, 100 C.

The layout picture is added once the placed design of the current RTL has
run (see Status).

## Targets and results

| target | requirement | measured | source |
|---|---|---|---|
| function | bench passes on RTL | 12 of 12 runs pass | `make function`, commit of this README |
| throughput | one pixel per 16 core cycles | 16 (`bench_cycles_per_pixel`) | bench run `workload` |
| gaze latency | at most 350,000 core cycles | 55,621 | bench run `workload`, 16 lanes |
| size | about 50,000 cells | 161,386 cells at 16 lanes | [runs/sizing.rst](runs/sizing.rst) |
| core clock | 1.0 GHz at SS with OCV | not measured yet | |
| outline | 46% utilization, notched | not frozen | [doc/floorplan.rst](doc/floorplan.rst) |
| SLVT share | at most 32% of cells | not measured yet | |
| static IR drop | within 3% per rail | not measured yet | |

## Status

Closed: the specification, the reference model and its vectors, the full RTL
at 16 lanes, the self-checking testbench (all twelve runs pass on the RTL),
constraints for the `func` and `shift` modes and the flow scripts through
global placement.

Open: placed timing of the real design, the global-route comparison of the
two macro arrangements, mutant and coverage results, everything after
global placement (clock tree, routing, GDS) and the whole sign-off run.
The design is not signed off. Open sign-off items are listed in
`signoff/pending`.

## Tools

The project needs the machine's `signoff` command (the sign-off tool; only
its `SIGNOFF PASS` signs the design off), OpenROAD-flow-scripts in
`$FLOW_HOME` with OpenROAD and Yosys (with its built-in slang reader),
Verilator, Icarus Verilog and Python 3 with NumPy.

## Use

| command | what it does |
|---|---|
| `make ci` | the CI test: lint, vector check, bench and mutants through `signoff`, the flow through global placement, the floorplan check and `signoff run --early` |
| `make sim TEST=labels` | one bench run in Verilator |
| `make vectors` | regenerates `tests/cases` from the model |
| `make synth floorplan place` | the flow stages in `build/flow` |
| `make signoff` | the whole sign-off run |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench and the SRAM and ICG simulation models |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/` | generated vectors (`cases/`), unit benches and the own checks' benches |
| `flow/` | constraints by mode, the ORFS configuration and its Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, interface, floorplan, review and integration notes |
| `runs/` | the run table and records |
