# =============================================================================
# clock_report.tcl : clock latency and slew at one corner
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings_post.tcl
source $flow_dir/corners.tcl

set stage  [need_env CLOCK_STAGE]
set corner [need_env CLOCK_CORNER]
switch -- $corner {
  slow    { set libs [need_env FLOW_LIBS] }
  typical { set libs [need_env FLOW_LIBS_TYPICAL] }
  fast    { set libs [need_env FLOW_LIBS_FAST] }
  default { error "clock_report: unknown corner $corner" }
}

# One corner a session, so that every figure below is that corner's alone
read_lef $stack_dir/asap7_tech_7m.lef
foreach lef $env(FLOW_LEFS) { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $cts_wire_layer

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# A SPEF from extraction wins, the corner's own first; a routed database is extracted;
# else the placement is estimated.
set block [ord::get_db_block]
set spef $build_dir/${stage}_$corner.spef
if {![file exists $spef]} { set spef $build_dir/$stage.spef }
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set wired 1; break }
}
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "spef $spef"
} elseif {$wired} {
  set rules [file join [stack_kit] rcx_patterns.rules]
  if {![file exists $rules]} { error "clock_report: no extraction rules at $rules" }
  extract_parasitics -ext_model_file $rules
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# -----------------------------------------------------------------------------
# Latency and slew at each clock pin
# -----------------------------------------------------------------------------

# Registers and SRAMs; clock gates are part of the tree, not its sinks.
set out [open $build_dir/${stage}_clock_$corner.tsv w]
puts $out "# clock pins of $stage at $corner, $parasitics; written by flow/clock_report.tcl"
puts $out "clock\tkind\tpin\tearly_ps\tlate_ps\tslew_ps"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [string map {\\ {}} [$inst getName]] }
}
set count 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set kind [expr {[get_full_name $cell] in $macros ? "sram" : "register"}]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "clock_report: [get_full_name $pin] has [llength $clocks] clocks"
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  set slew  [get_property $pin slew_max]
  foreach value [list $early $late $slew] {
    if {![string is double -strict $value]} {
      error "clock_report: no timing at [get_full_name $pin] ($value)"
    }
  }
  puts $out [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f" [get_name $clocks] $kind \
    [get_full_name $pin] $early $late $slew]
  incr count
}
close $out
if {$count == 0} { error "clock_report: no clock pins found in $stage" }
puts "clock_report: $count clock pins of $stage at $corner ($parasitics)"
