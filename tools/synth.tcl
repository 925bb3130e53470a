# =============================================================================
# synth.tcl : gatesyn synthesis of talc_hpe
# =============================================================================
# Inputs come from the environment, which tools.mk sets:
#   SYNTH_TOP  SYNTH_RTL  SYNTH_INCLUDE  SYNTH_LIBS  SYNTH_MACRO_LIBS  SYNTH_LEFS
#   SYNTH_SDC  SYNTH_OUT  SYNTH_THREADS

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $::env($name)
}

set top     [need SYNTH_TOP]
set out     [need SYNTH_OUT]
set threads [need SYNTH_THREADS]
file mkdir $out

set_thread_count $threads

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Standard cells first, since the first library sets the units (ps, fF).
# The macros' Liberty is in ns and pF and comes last.
foreach lib [need SYNTH_LIBS] {
  read_liberty $lib
}
foreach lib [need SYNTH_MACRO_LIBS] {
  read_liberty $lib
}
read_lef [need SYNTH_LEFS]

# The platform bars ICG* and SDF*. Clock gates are wanted here, scan flops are
# put in by layout, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*}
unset_dont_use {ICGx*_ASAP7_75t_*}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set include_dirs {}
if {[info exists ::env(SYNTH_INCLUDE)]} {
  foreach dir $::env(SYNTH_INCLUDE) { lappend include_dirs -include $dir }
}
read_rtl -top $top {*}$include_dirs [need SYNTH_RTL]

# Registers stay as written, with their names and polarity, so that the
# register checks of sign-off and the equivalence proof pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n hresetn}

set_clock_gating -cells ICGx1_ASAP7_75t_L

read_sdc -read_dir /opt/signoff [need SYNTH_SDC]

# -----------------------------------------------------------------------------
# Synthesis and results
# -----------------------------------------------------------------------------

# Top effort. At high effort the five-lane lane state loop came out 119 ps
# short of the clock in the netlist without wires and 39.7 ps short after
# routing; at top effort it is 24 ps short without wires and meets after
# routing (run 23).
synthesize -effort max -stages $out/stages
write_hints $out/hints

write_netlist $out/$top.v
write_register_record $out/registers.tsv

report_results     > $out/results.rpt
report_estimate    > $out/estimate.rpt
report_cell_usage  > $out/cell_usage.rpt
report_checks -path_count 20 > $out/checks.rpt
