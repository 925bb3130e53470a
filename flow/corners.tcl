# =============================================================================
# corners.tcl : slow and fast views for stages after placement
# =============================================================================

# The SRAM macros have only a typical view, so the same Liberty file stands
# in both corners; the SDC derates their delays for that.
proc read_corner_views {} {
  define_corners {*}$::post_corners
  read_lef $::stack_dir/asap7_tech_7m.lef
  foreach lef $::env(FLOW_LEFS) { read_lef $lef }
  foreach lib [need_env FLOW_LIBS]      { read_liberty -corner slow $lib }
  foreach lib [need_env FLOW_LIBS_FAST] { read_liberty -corner fast $lib }
}

# Before the tree the SDC times ideal clocks; from the tree on, propagated
# clocks with port budgets at the registers' mean arrival.
proc open_corner_stage {previous {tree_built 1}} {
  read_corner_views
  read_db $::build_dir/$previous.odb
  set ::clock_tree_built $tree_built
  read_constraints
  set_wire_rc -clock -layer $::cts_wire_layer
  set_dont_use $::post_dont_use
  unset_dont_use $::post_hold_cells
}

# Worst slack per corner, in the stage's report
proc report_corner_slack {name} {
  set file [open $::build_dir/$name.rpt a]
  foreach corner $::post_corners {
    puts $file [format "%-15s %.1f" setup_wns_${corner}_ps [sta::worst_slack -max -corner $corner]]
    puts $file [format "%-15s %.1f" hold_wns_${corner}_ps  [sta::worst_slack -min -corner $corner]]
  }
  puts $file [format "%-15s %.1f" setup_tns_ps [sta::total_negative_slack -max]]
  puts $file [format "%-15s %.1f" hold_tns_ps  [sta::total_negative_slack -min]]
  close $file
}

# The kit folder that the stack was derived from
proc stack_kit {} {
  set file [open $::stack_dir/stack.json]
  set text [read $file]
  close $file
  if {![regexp {"kit"\s*:\s*"([^"]+)"} $text -> kit]} {
    error "flow: no kit named in $::stack_dir/stack.json"
  }
  return $kit
}
