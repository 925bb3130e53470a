# =============================================================================
# eco.tcl : timing ECO on the routed database
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings_post.tcl
source $flow_dir/corners.tcl
open_corner_stage 12_route

set block [ord::get_db_block]
set_routing_layers -signal $grt_signal_layers -clock $grt_clock_layers
foreach {layer share} $grt_layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Sign-off's own SPEF of each corner where given, else the flow's extraction
if {[info exists env(ECO_SPEF_DIR)] && $env(ECO_SPEF_DIR) ne ""} {
  foreach corner $post_corners {
    set spef [file join $env(ECO_SPEF_DIR) $corner.spef]
    if {![file exists $spef]} { error "eco: $spef is missing" }
    read_spef -corner $corner $spef
  }
  set parasitics $env(ECO_SPEF_DIR)
} elseif {[file exists $build_dir/12_route.spef]} {
  foreach corner $post_corners {
    read_spef -corner $corner $build_dir/12_route.spef
  }
  set parasitics $build_dir/12_route.spef
} else {
  error "eco: no SPEF of the routed database"
}

# -----------------------------------------------------------------------------
# Endpoints that miss
# -----------------------------------------------------------------------------

proc slack_summary {} {
  set summary {}
  foreach corner $::post_corners {
    lappend summary [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]
  }
  return $summary
}

proc worst_setup {} {
  tcl::mathfunc::min {*}[lmap corner $::post_corners {sta::worst_slack -max -corner $corner}]
}

set before [slack_summary]
set setup_worst [tcl::mathfunc::min {*}[lmap {setup hold} $before {set setup}]]
set hold_worst  [tcl::mathfunc::min {*}[lmap {setup hold} $before {set hold}]]
set needs_setup [expr {$setup_worst < $eco_setup_margin}]
set needs_hold  [expr {$hold_worst < $eco_hold_margin}]
set slew_before [sta::max_slew_violation_count]
set needs_slew  [expr {$slew_before > 0}]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps, %d pins over their slew limit (%s)" \
  $setup_worst $hold_worst $slew_before $parasitics]

# -----------------------------------------------------------------------------
# Connections and places before the edit
# -----------------------------------------------------------------------------

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}

# Threshold twins share footprint and pins, so a change of flavour alone
# keeps the cell's wires.
proc cell_state {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
  list $footprint {*}[$inst getLocation] [$inst getOrient]
}

set inserted_hold 0
set touched_nets {}
set changed_cells {}
if {$needs_setup || $needs_hold || $needs_slew} {
  remove_fillers
  set net_before [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set net_before [$net getName] [net_signature $net]
  }
  set cell_before [dict create]
  foreach inst [$block getInsts] {
    dict set cell_before [$inst getName] [cell_state $inst]
  }

  # ---------------------------------------------------------------------------
  # Repair
  # ---------------------------------------------------------------------------

  global_route -start_incremental

  # Cells on the worst path into each end that misses by little take their
  # SLVT twin first. The twin has the same footprint and pins, so only the
  # cell's own delay changes, where sizing on the lanes' state loop gained
  # 2 ps by estimate and lost 2.4 ps more once the changed nets were routed
  # again. Repair then starts from the swapped netlist.
  set eco_swap_window 5.0
  if {$needs_setup} {
    set vt_to_fast 0
    foreach pin [all_registers -data_pins] {
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || $slack >= $eco_setup_margin + $eco_swap_window} continue
      foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
        foreach point [get_property $path points] {
          if {[catch {get_cells -of_objects [get_property $point pin]} cell] || $cell eq ""} continue
          set inst [$block findInst [get_full_name $cell]]
          if {$inst eq "NULL"} continue
          set master [[$inst getMaster] getName]
          if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base] || [cell_kind $master] in {fill tap}} continue
          set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
          if {$twin eq "NULL"} continue
          $inst swapMaster $twin
          incr vt_to_fast
        }
      }
    }
    set setup_worst [worst_setup]
    set needs_setup [expr {$setup_worst < $eco_setup_margin}]
    puts [format "eco: %d cells on the worst paths took their SLVT twin, worst setup %.1f ps" \
      $vt_to_fast $setup_worst]
  }

  # Hold buffers that drive a macro pin far away can pass the slew limit at
  # the slow corner. Their nets are repaired first, and hold is judged again
  # after, since a stronger driver is faster.
  if {$needs_slew} {
    repair_design -slew_margin 0 -cap_margin 0
    set needs_hold [expr {[tcl::mathfunc::min {*}[lmap corner $post_corners {sta::worst_slack -min -corner $corner}]] < $eco_hold_margin}]
    set needs_setup [expr {[worst_setup] < $eco_setup_margin}]
    puts [format "eco: %d pins over their slew limit after repair" [sta::max_slew_violation_count]]
  }

  # Sizing and buffering only: no pin swaps, logic rebuilds or moves of
  # cells that meet timing, so that the wiring around them stays. Hold
  # repair pads only the ends that miss; with margin kept at every end it
  # put 792 buffers on 7 failing ends.
  if {$needs_setup} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_moves
  }
  if {$needs_hold} {
    repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -hold_missed_only \
      -max_buffer_percent $repair_max_buffer_pct
  }

  # Hold repair can leave a few endpoints (RSZ-0064); each gets a delay cell
  # at its pin.
  foreach pin [all_registers -data_pins] {
    if {$inserted_hold >= $eco_hold_max_cells} break
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= $eco_hold_margin} continue
    if {[get_property $pin direction] ne "input"} continue
    insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin \
      -buffer_name eco_hold -net_name eco_hold_net
    incr inserted_hold
  }

  # ---------------------------------------------------------------------------
  # Legalisation of the new and changed cells alone
  # ---------------------------------------------------------------------------

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cell_before $name] && [dict get $cell_before $name] eq [cell_state $inst]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
      lappend changed_cells $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  check_placement

  # ---------------------------------------------------------------------------
  # Wires of the touched nets
  # ---------------------------------------------------------------------------

  foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched_nets [$net getName] 1 }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_signature $net]} {
      dict set touched_nets $name 1
    }
  }
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [llength $changed_cells] cells changed, [dict size $touched_nets] nets rerouted"

  global_route -end_incremental

  # ---------------------------------------------------------------------------
  # Route, fill and supplies
  # ---------------------------------------------------------------------------

  lassign [split $grt_signal_layers -] bottom_layer top_layer
  detailed_route \
    -output_drc           $build_dir/13_eco_drc.rpt \
    -droute_end_iter      $drt_end_iteration \
    -or_seed              $drt_seed \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -verbose              1
  filler_placement $fill_cells
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_placement
} else {
  puts "eco: no endpoint misses its margin; the routed database is kept"
}

# -----------------------------------------------------------------------------
# Threshold recovery
# -----------------------------------------------------------------------------

# Synthesis and repair reach for SLVT wherever it is faster, which left more
# than a quarter of the logic cells in SLVT. Cells whose paths keep margin
# take their LVT twin, which has the same footprint and pins, so the routes
# stand. Batches go from the most slack down.
proc logic_cell_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [cell_kind [$master getName]] in {fill tap}} continue
    incr count
  }
  return $count
}

set slvt_cells {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_SL$} $name -> base] || [cell_kind $name] in {fill tap}} continue
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
  if {$twin eq "NULL"} continue
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {[string is double -strict $pin_slack]} { set slack [expr {min($slack, $pin_slack)}] }
  }
  if {$slack >= $eco_vt_slack} { lappend slvt_cells [list $slack [$inst getName] ${base}_ASAP7_75t_L $name] }
}
set logic_cells [logic_cell_count]
set slvt_before 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_SL $name] && [cell_kind $name] ni {fill tap}} { incr slvt_before }
}
set wanted [expr {$slvt_before - int($eco_vt_share * $logic_cells)}]
set swapped 0

# A batch that costs the margin is split in halves and tried again, down to
# single cells, which are then left in SLVT. Where the repair left less than
# the margin, a batch must keep the worst slack where it was instead, or
# every batch would be split down to single cells and none taken.
set vt_floor [expr {min($eco_vt_margin, [worst_setup])}]
set ranked [lsort -real -decreasing -index 0 $slvt_cells]
set queue {}
for {set first 0} {$first < [llength $ranked]} {incr first $eco_vt_batch} {
  lappend queue [lrange $ranked $first [expr {$first + $eco_vt_batch - 1}]]
}
while {$swapped < $wanted && [llength $queue]} {
  set batch [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach cell $batch {
    lassign $cell slack name twin own
    replace_cell $name $twin
  }
  if {[worst_setup] >= $vt_floor} {
    incr swapped [llength $batch]
    continue
  }
  foreach cell $batch {
    lassign $cell slack name twin own
    replace_cell $name $own
  }
  if {[llength $batch] > 1} {
    set half [expr {[llength $batch] / 2}]
    set queue [linsert $queue 0 [lrange $batch 0 [expr {$half - 1}]] [lrange $batch $half end]]
  }
}
set slvt_after [expr {$slvt_before - $swapped}]
puts [format "eco: %d SLVT cells took their LVT twin, SLVT %.1f%% of %d logic cells, worst setup kept at %.1f ps or more" \
  $swapped [expr {100.0 * $slvt_after / $logic_cells}] $logic_cells $vt_floor]

# -----------------------------------------------------------------------------
# Database and reports
# -----------------------------------------------------------------------------

save_stage 13_eco
write_verilog $build_dir/13_eco.v
report_stage 13_eco 0

tee -quiet -variable check_log [list detailed_route -check_only -output_drc $build_dir/13_eco_check.rpt]
if {![regexp {Number of violations = (\d+)} $check_log -> markers]} {
  error "eco: the router's check printed no violation count"
}

# Supply pins left open and macros off their legal places
set supply_pins 0
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} { continue }
    incr supply_pins
    if {[$iterm getNet] eq "NULL"} { incr open_supply }
  }
}

set core [$block getCoreArea]
set macro_boxes {}
set illegal_macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set legal [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}}]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set legal 0
  }
  foreach other $macro_boxes {
    lassign $other x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} { set legal 0 }
  }
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {!$legal} { incr illegal_macros }
}

set rules [file join [stack_kit] rcx_patterns.rules]
extract_parasitics -ext_model_file $rules
write_spef $build_dir/13_eco.spef
foreach corner $post_corners {
  read_spef -corner $corner $build_dir/13_eco.spef
}
set after [slack_summary]
set slew_after [sta::max_slew_violation_count]

set file [open $build_dir/13_eco.rpt a]
puts $file [format "%-15s %d" router_drc $markers]
puts $file [format "%-15s %d" supply_pins $supply_pins]
puts $file [format "%-15s %d" open_supply $open_supply]
puts $file [format "%-15s %d" illegal_macros $illegal_macros]
puts $file [format "%-15s %d" changed_cells [llength $changed_cells]]
puts $file [format "%-15s %d" hold_cells $inserted_hold]
puts $file [format "%-15s %d" vt_swapped $swapped]
puts $file [format "%-15s %d" rerouted_nets [dict size $touched_nets]]
puts $file [format "%-15s %d" slew_over_before $slew_before]
puts $file [format "%-15s %d" slew_over $slew_after]
puts $file ""
puts $file "Worst slack (ps)     before     after"
foreach corner $post_corners {setup_before hold_before} $before {setup_after hold_after} $after {
  puts $file [format "setup %-8s %12.1f %9.1f" $corner $setup_before $setup_after]
  puts $file [format "hold  %-8s %12.1f %9.1f" $corner $hold_before $hold_after]
}
close $file

report_checks -path_delay max -group_path_count 5 -corner slow > $build_dir/13_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $build_dir/13_eco_hold.rpt
