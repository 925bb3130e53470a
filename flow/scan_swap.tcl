# =============================================================================
# scan_swap.tcl : scan flip-flops in place of plain ones
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 5_pdn

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm $scan_enable_port] getNet]
if {$scan_en eq "NULL"} {
  error "scan_swap: port $scan_enable_port has no net"
}

proc excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# -----------------------------------------------------------------------------
# DFFHQN to SDFH, same drive and threshold
# -----------------------------------------------------------------------------

# SDFH has only QN, as DFFHQN has, so each register keeps its polarity. The
# instance keeps its name, so that register names still pair with the RTL.
set swapped 0
set kept    [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Za-z0-9]+)_ASAP7_75t_(\w+)$} $master_name -> kind vt]} continue
  set name [$inst getName]
  if {![dict exists $scan_flop_map $kind] || [excluded $name $scan_exclude]} {
    dict lappend kept $master_name $name
    continue
  }
  set scan_master [$db findMaster "[dict get $scan_flop_map $kind]_ASAP7_75t_$vt"]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan flop for $master_name"
  }

  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

# -----------------------------------------------------------------------------
# Clock gates that synthesis added
# -----------------------------------------------------------------------------

# Gates inferred by synthesis come with their test enable tied low, which
# would stop the shift clock behind them. They take scan_en as the gates of
# the RTL do.
set gates_tied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net ne "NULL" && [$net getName] eq [$scan_en getName]} continue
  set constant 1
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set constant 0
      }
    }
    if {[llength [$net getBTerms]] > 0} { set constant 0 }
  }
  if {!$constant} continue
  if {$net ne "NULL"} { $se disconnect }
  $se connect $scan_en
  incr gates_tied
}

global_connect

save_stage 6_scan
report_stage 6_scan 0
set file [open $build_dir/6_scan.rpt a]
puts $file "scan_swapped    $swapped"
puts $file "gates_to_scan_en $gates_tied"
dict for {master names} $kept {
  puts $file [format "not_swapped     %-28s %d  %s" $master [llength $names] [lrange $names 0 3]]
}
close $file
