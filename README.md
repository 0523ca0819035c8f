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

The picture is the base revision's routed database (`east_base`), each
standard cell coloured by its unit, the SRAM macros in blue and the signal
pins marked on the edges, drawn by `make layout_picture ET_VARIANT=east_base`
from the layout of [runs/base.rst](runs/base.rst) (flow of `9ef6330`).

**The base revision is signed off; the ECO revisions are not.** The
whole `signoff run --release` on the base revision's second build
(`east_base`, at `6e0d635`) ends SIGNOFF PASS, with `signoff/pending`
empty for it ([runs/base.rst](runs/base.rst)). That run judged the layout
that the flow built from the committed files; a `make signoff` from a
clean checkout, which rebuilds all three revisions first, has not been
run. ECO 1 failed its first sign-off run on equivalence and on its own
gate-level case, because the functional ECO stage had reused two base nets
for the glint filter that only agree on random patterns
([runs/eco.rst](runs/eco.rst), Sign-off of ECO 1). The stage now proves
every reuse, and ECO 1 was built again; its second sign-off run passed
`equiv`, `gatesim` and 15 more checks before it was cut off unfinished,
so it has no verdict. ECO 2 was taken by the new stage to its global
route and not routed. The machine was then replaced and every database
under `build/` was lost ([runs/eco.rst](runs/eco.rst), Second sign-off run
of ECO 1, cut off). `make base` then built the base again from the RTL at
`1395da7` up to the global route of its timing ECO stage, and every figure
it reached repeats the earlier builds exactly ([runs/base.rst](runs/base.rst),
Third build on a replaced machine).

## Targets and results

Base figures come from the whole `signoff run --release` on the second
build of `east_base` at `6e0d635` (the layout built by the flow of
`5f3291c`; [runs/base.rst](runs/base.rst)), unless the row names another
run; the run before it, at `6d96925`, gave the same figures. ECO
figures come from the runs named in their cells.

| target | requirement | base revision (`east_base`) | ECO 1 (`east_eco1`) | ECO 2 (`east_eco2`) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks passed, 5 not applicable; release bars applied) | no verdict: the first run failed `equiv` and `gatesim` on two wrongly reused nets; on the layout built again, the second run passed 17 checks, `equiv` and `gatesim` among them, and was cut off before `rtl`, `drc`, `ir`, `routing` and the goals ([runs/eco.rst](runs/eco.rst)) | not run (the stage with proved reuse reached global route) |
| function | the bench passes on the RTL and the netlists | bench 16 of 16 items; gate-level 24 of 24 runs on the synthesized and routed netlists | bench 16 of 16 items with `eco1_glints`, which fails on the frozen RTL (`make eco_function`, `make eco_base_fails` at `7239ef1`; [eco/README.rst](eco/README.rst)) | bench 16 of 16 items with `eco2_rounding`, which fails on the frozen RTL (same runs) |
| coverage | 90% of lines and branches | 97.9% of lines, 96.4% of branches | 97.9%, 96.4% (same runs) | 97.9%, 96.4% (same runs) |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 (same runs) | 28 of 30, 18 of 20 (same runs) |
| equivalence | layout netlist equals its own RTL | pass (`equiv`, `rtl`) | `equiv` passes on the layout built again (second run, cut off); `rtl` not reached (the first layout failed it at 1,358 registers in `u_cnn`) | not run |
| throughput, latency | 16 core cycles a pixel, at most 350,000 cycles to the gaze packet | 16; 54,785 | \- | \- |
| outline | 122,000 to 122,612 um2, notched | 315.36 x 388.80 um, 122,612 um2 (goal passes) | the base's (frozen) | the base's (frozen) |
| setup at SS | met, 1.0 GHz | +3.7 ps (TT +195.7, FF +266.1) | +5.7 ps after 1 SLVT and 3 RVT swaps, final step's own extraction of the layout built again; sign-off `slack` 42 of 42 items passed in the cut-off run ([runs/eco.rst](runs/eco.rst)) | not routed |
| hold | met at SS, TT, FF | +4.6 ps at FF; SS +16.7, TT +12.1 | +3.1 ps, final step's own extraction (same layout and run) | not routed |
| slew and capacitance | slew at most 320 ps | pass at every corner, worst 296.3 ps | `electrical` 13 of 13 items passed (cut-off run) | not routed |
| clock slew at TT | at most 60 ps | 45.0 ps, none over | `clocks` not reached (cut-off run) | not routed |
| clock skew | 60 ps aimed at over all `clk_core` registers at SS, port registers within 50 ps | 68.2 ps; port registers within 15.1 ps (sign-off: 15.1 / 16.9 / 19.2 ps at SS / TT / FF); SRAM clocks -27.5 to +44.7 ps from the mean ([runs/skew_map.png](runs/skew_map.png)) | \- | \- |
| static IR drop | at most 3% per rail | VSS 1.899%, VDD 1.361% | `ir` not reached (cut-off run) | not run |
| DRC, LVS | clean | pass (the deck ran on 250 of 1,248 windows), pass | `lvs` passed, `drc` not reached (cut-off run) | not run |
| power | reported | 68.97 mW on the workload run at TT | `power` passed (cut-off run; its figure was lost with the run) | not run |
| own checks | four-state reset, scan flush of nine chains, SLVT share, floorplan check | all pass, SLVT 0% (`make final_checks` on `east_base`) | \- | \- |
| cells | about 50,000 planned | 145,349 logic cells, buffers and ties aside (the size check allows 150,000; [runs/sizing.rst](runs/sizing.rst)) | 97 added, 18 removed, 0 moved by the stage with proved reuse (limit 300 added, 2% moved) | 190 added, 6 removed, 0 moved by the same stage |

## Status

The RTL is frozen at commit `54d6e9a`: every run since uses it unchanged,
and changes of function are ECOs ([eco/README.rst](eco/README.rst)).

Closed: the specification ([doc/](doc/index.rst)), the bit-exact reference
model and its vectors, the RTL at 16 lanes, the self-checking testbench
with coverage and mutants in CI, constraints for `func` and `shift`, the
fixed outline with its floorplan check, the own `clk_core` distribution
([runs/clock.rst](runs/clock.rst)), the power grid (IR drop within 2% on
both rails), the detailed route within the machine's 47 GB
([runs/pass4.rst](runs/pass4.rst)), and the base revision's sign-off: its
second build ends the whole sign-off run at SIGNOFF PASS with the release
bars (DRC, LVS, equivalence, gate-level runs, setup, hold, slew,
capacitance, clock slew, port skew, IR drop, power, crossings, the goals
and the record; [runs/base.rst](runs/base.rst)), with the project's own
checks passing on it. The function side of both ECOs (rules,
model, vectors, patches, bench, coverage, mutants) is closed, and both ECO
stages run on the routed base up to the global route.

Open:

- a `make signoff` from a clean checkout, which rebuilds the three
  revisions before judging them (the base's SIGNOFF PASS judged the
  layout built in earlier sessions from the same files);
- aims of the clock plan still missed: register skew 68.2 ps at SS (aim
  60), insertion about 488 ps (aim 400), one SRAM clock (`u_wgta`) 44.7 ps
  from the register mean (aim 30), 3,722 hold buffers after the tree (aim
  under 2,000);
- the ECO revisions: both are built again by the stage with proved reuse
  (stage, full route of about 1 h 36 min with a 43 GB peak, swap stage,
  GDS) and need a whole sign-off run to its end (about 2 h at `-j 6`, which
  can't share the machine with a route; a route that keeps the base's
  wires, tried to save time, held 45 GB a fifth of the way into its first
  iteration and stopped on pins without access point, [runs/eco.rst](runs/eco.rst));
  whether ECO 1's earlier `rtl` failure in `u_cnn` came from the wrongly
  reused nets is not yet known;
- the databases of all three revisions, lost with the machine on
  2026-12-24: the base is built again up to `east_base/5_1_grt.odb`; its
  detailed route (about 2 h on the replaced machine), both ECO stages and
  routes (about 2 h each) and the three sign-off runs (about 1.5 h and 2 h
  each) remain, about 11 h of the machine alone;
- the hand-off views: `make views ET_VARIANT=east_base` built all twelve
  on the base's second build and on ECO 1's current layout
  ([runs/views.rst](runs/views.rst)); ECO 2's views and views of the
  rebuilt ECO revisions are not made;
- the cell count is about three times the requirement's estimate
  ([runs/sizing.rst](runs/sizing.rst));
- mutant survivors: two of 30 and two of 20 survive, none of which changes
  the ports in specified operation ([tb/README.rst](tb/README.rst), section
  Status);
- the release (`v1.0`).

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
