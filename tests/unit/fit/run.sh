#!/bin/sh
# run from anywhere; output goes to build/fit
set -e
cd "$(dirname "$0")/../../.."
out=build/fit
mkdir -p $out

python3 tests/unit/fit/fit_vectors.py --out $out

verilator --binary --timing -j 2 -Wno-fatal --top-module fp_units_tb --Mdir $out/fp -o fp_units_tb \
  rtl/fp_add.sv rtl/fp_mul.sv rtl/fp_div.sv rtl/int_to_float.sv \
  tests/unit/fit/fp_units_tb.sv > $out/fp_build.log
$out/fp/fp_units_tb +vectors=$out/fp_vectors.hex "$@" | tee $out/fp_units.log

verilator --binary --timing --assert -j 2 -Wno-fatal --top-module fit_unit_tb --Mdir $out/unit -o fit_unit_tb \
  rtl/clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv \
  rtl/fp_add.sv rtl/fp_mul.sv rtl/fp_div.sv rtl/int_to_float.sv \
  rtl/fit_intake.sv rtl/fit_microcode.sv rtl/fit_regfile.sv rtl/fit_solver.sv rtl/gaze_packet.sv \
  tests/unit/fit/fit_unit_tb.sv > $out/unit_build.log
$out/unit/fit_unit_tb +vectors=$out/fit_vectors.hex "$@" | tee $out/fit_unit.log

grep -q '^PASS' $out/fp_units.log
grep -q '^PASS' $out/fit_unit.log
