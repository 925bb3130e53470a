# =============================================================================
# cts.tcl : clock trees, timing repair and legalisation
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings_post.tcl
source $flow_dir/corners.tcl
open_corner_stage 9_place 0

set block [ord::get_db_block]
set_routing_layers -signal $place_signal_layers -clock $place_clock_layers

# -----------------------------------------------------------------------------
# SRAM clock pins off the net
# -----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, balanced apart from the
# registers, which clocked SRAMs about 150 ps early. Their clock pins leave
# the net here and join the register tree once it stands.
set sram_clock_nets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $cts_sram_clock_pin]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "cts: [$inst getName] has no connected $cts_sram_clock_pin pin"
  }
  dict set sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "cts: [dict size $sram_clock_nets] SRAM clock pins taken off their nets"

# -----------------------------------------------------------------------------
# Trees for clk and hclk
# -----------------------------------------------------------------------------

# Without a skew bound the builder trades skew for slack, which moves the
# port registers away from the mean arrival that the port budgets assume.
clock_tree_synthesis \
  -root_buf     $cts_root_buffer \
  -buf_list     $cts_buffers \
  -max_skew     $cts_max_skew \
  -max_slew     $cts_max_slew \
  -no_inverters

# -----------------------------------------------------------------------------
# SRAMs onto the register tree
# -----------------------------------------------------------------------------

proc is_tree_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK" &&
        [regexp {^(DFF|SDF)} [$master getName]]}
}

# Nets of the tree below a root net, through buffers only, that reach
# register clock pins
proc register_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set feeds_registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      } elseif {[is_register_clock $iterm]} {
        set feeds_registers 1
      }
    }
    if {$feeds_registers} { lappend leaves $net }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  error "cts: net [$net getName] has no driver"
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# above the nearest register leaf that no other SRAM uses. The north row's pins sit at
# the die edge, up to 90 um from the nearest leaf, and four of them on one
# leaf had put that leaf 170 ps behind the registers.
set units [$block getDbUnitsPerMicron]
set used_leaves {}
set sram_report {}
dict for {name net_name} $sram_clock_nets {
  set inst   [$block findInst $name]
  set pin    [$inst findITerm $cts_sram_clock_pin]
  set root   [$block findNet $net_name]
  set leaves [register_leaf_nets $root]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    if {[$leaf getName] in $used_leaves} continue
    lassign [net_driver_location $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no free register leaf below $net_name for $name"
  }
  lappend used_leaves [$best getName]

  # One level above the leaf, so that the SRAM's own buffer takes the place
  # of the leaf buffer and its latency matches the registers'
  set feed $best
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal] && [is_tree_buffer [$iterm getInst]]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  $pin connect $feed

  set box [$inst getBBox]
  set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set x [expr {double($pin_x) / $units + $side * $cts_sram_buffer_offset}]
  set y [expr {double($pin_y) / $units}]
  set sta_pin [get_pins -of_objects [get_cells $name] -filter "name == $cts_sram_clock_pin"]
  insert_buffer -buffer_cell $cts_sram_buffer -load_pins $sta_pin -location [list $x $y] \
    -buffer_name sram_clock_buffer -net_name sram_clock_net
  lappend sram_report [format "%-44s %-28s %8.1f" $name [$best getName] \
    [expr {double($best_distance) / $units}]]
}

# -----------------------------------------------------------------------------
# Propagated clocks and port budgets
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
repair_clock_nets

# -----------------------------------------------------------------------------
# Timing repair at both corners
# -----------------------------------------------------------------------------

repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent $repair_max_buffer_pct

detailed_placement

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

# scan_en reaches every scan flop and clock gate. Timing repair rebuilds its
# tree, so it is measured after that, through buffers, inverters and delay
# cells of every kind, and a net that still drives too many loads is split
# by a repair under a fanout limit.
proc scan_enable_tree {port} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $port] getNet]]
  set cells 0
  set widest 0
  set depth 0
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
          incr cells
          set out [$inst findITerm Y]
          if {[$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    if {[llength $next]} { incr depth }
    set queue $next
  }
  list $cells $depth $widest
}

lassign [scan_enable_tree $scan_enable_port] scan_cells scan_depth scan_widest
if {$scan_widest > $scan_en_max_fanout} {
  puts "cts: scan_en net drives $scan_widest loads; repairing under a fanout limit"
  set_max_fanout $scan_en_max_fanout [current_design]
  repair_design
  detailed_placement
  lassign [scan_enable_tree $scan_enable_port] scan_cells scan_depth scan_widest
}
if {$scan_widest > $scan_en_max_fanout} {
  error "cts: scan_en tree still has a net of $scan_widest loads"
}

check_placement
estimate_parasitics -placement

save_stage 10_cts
report_stage 10_cts 0
report_corner_slack 10_cts

set file [open $build_dir/10_cts.rpt a]
puts $file [format "%-15s %d" scan_en_cells $scan_cells]
puts $file [format "%-15s %d" scan_en_depth $scan_depth]
puts $file [format "%-15s %d" scan_en_fanout $scan_widest]
puts $file ""
puts $file "SRAM clock pin, register leaf net, distance to its driver (um)"
foreach line $sram_report { puts $file $line }
close $file

report_clock_skew > $build_dir/10_cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -corner slow > $build_dir/10_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $build_dir/10_cts_hold.rpt
