# Test of the functional ECO stage's proofs (flow/eco_proof.tcl), run by 'make checks_selftest':
#   openroad -no_init -exit tests/eco/eco_proof_test.tcl
# The wrong pair is the one that the stage once reused by its random-pattern value alone: the inverted output
# of left_class[0] in place of !(has_left && left_class[0]), where has_left is label_x != 0 (two bits here).
# The proof must refute it, prove the De Morgan pair, and report a constant pair through tie cells.
foreach lib {SIMPLE_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122} {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$lib.lib.gz
}
set proof_dir [expr {[info exists ::env(ET_PROOF_DIR)] ? $::env(ET_PROOF_DIR) : "build/checks/selftest/eco_proof"}]
file mkdir $proof_dir
source [file join [file dirname [info script]] .. .. flow eco_proof.tcl]

array set signature_key {
  1 {cell u_boundary/left_class[0] QN}
  2 {cell u_argmax/label_x[0] QN}
  3 {cell u_argmax/label_x[1] QN}
  4 {INVx1_ASAP7_75t_L Y A 1}
  5 {NAND2xp33_ASAP7_75t_L Y A 2 B 3}
  6 {NAND2xp33_ASAP7_75t_L Y A 5 B 4}
  7 {INVx1_ASAP7_75t_L Y A 5}
  8 {OR2x2_ASAP7_75t_L Y A 7 B 1}
  9 {TIEHIx1_ASAP7_75t_L H}
  10 {OR2x2_ASAP7_75t_L Y A 1 B 4}
}
set expected {wrong refuted de_morgan proved constant proved}
set results [prove_pairs selftest {{wrong 1 6} {de_morgan 6 8} {constant 9 10}}]
set failed 0
foreach {label verdict} $expected {
  set got [dict get $results $label]
  puts "eco_proof_test: $label is $got (expected $verdict)"
  if {$got ne $verdict} {
    set failed 1
  }
}
if {$failed} {
  puts "eco_proof_test: FAIL"
  exit 1
}
puts "eco_proof_test: PASS"
