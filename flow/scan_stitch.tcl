# =============================================================================
# scan_stitch.tcl : scan chains stitched by location
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 7_place_first

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Scan flops by clock domain
# -----------------------------------------------------------------------------

# The clock port behind a net, through clock gates, buffers and inverters
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      ICG*  { set net [[$inst findITerm CLK] getNet] }
      BUF*  -
      INV*  -
      HB*   { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $port]} {
    error "scan_stitch: [$inst getName] is clocked from '$port'"
  }
  dict lappend flops $port $inst
}

# -----------------------------------------------------------------------------
# Chains: 0 on hclk, 1 to 15 on clk in strips of equal count
# -----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Up the west half of a group and down its east half, so that a chain
# starts and ends near the south edge, where the scan ports are.
proc loop_order {insts} {
  set points [lmap inst $insts { concat [centre $inst] [list $inst] }]
  set by_x [lsort -integer -index 0 $points]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -increasing -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  return [lmap point [concat $west $east] { lindex $point 2 }]
}

set chains [dict create 0 [loop_order [dict get $flops hclk]]]
set core_flops [lsort -integer -index 0 [lmap inst [dict get $flops clk] { concat [centre $inst] [list $inst] }]]
set count [llength $core_flops]
set core_chains [expr {$scan_chains - 1}]
for {set chain 1} {$chain <= $core_chains} {incr chain} {
  set first [expr {($chain - 1) * $count / $core_chains}]
  set last  [expr {$chain * $count / $core_chains - 1}]
  set group [lmap point [lrange $core_flops $first $last] { lindex $point 2 }]
  dict set chains $chain [loop_order $group]
}

# A chain must not end on the first stage of a synchronizer, which would
# then drive a port straight from an asynchronous capture.
dict for {chain insts} $chains {
  set end [expr {[llength $insts] - 1}]
  set pick $end
  while {$pick >= 0 && [string match $scan_first_stage [[lindex $insts $pick] getName]]} { incr pick -1 }
  if {$pick < 0} { error "scan_stitch: chain $chain holds only synchronizer first stages" }
  if {$pick != $end} {
    set moved [lindex $insts $pick]
    set insts [lreplace $insts $pick $pick]
    lappend insts $moved
    dict set chains $chain $insts
  }
}

# -----------------------------------------------------------------------------
# Wiring
# -----------------------------------------------------------------------------

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# The scan outputs come tied low from synthesis, through port buffers. Once
# a chain drives the port, the buffer and tie that drove it go.
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match {[BT][UI][FE]*} [[$driver getMaster] getName]]} { return }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::removed_drivers
    set net $next
  }
}

set removed_drivers 0
dict for {chain insts} $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $insts {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [output_net $inst]
  }
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
    remove_dead_driver $old_net
  }
  $out_bterm connect $previous
}

# -----------------------------------------------------------------------------
# Save and report
# -----------------------------------------------------------------------------

save_stage 8_scan_stitch
report_stage 8_scan_stitch 0
set file [open $build_dir/8_scan_stitch.rpt a]
set chain_file [open $build_dir/scan_chains.txt w]
dict for {chain insts} $chains {
  puts $file [format "chain_%-2d        %5d flops, %s to %s" $chain [llength $insts] \
    [[lindex $insts 0] getName] [[lindex $insts end] getName]]
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $insts]"
  foreach inst $insts { puts $chain_file "  [$inst getName]" }
}
close $chain_file
puts $file "removed_drivers $removed_drivers"
close $file
