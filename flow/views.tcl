# =============================================================================
# views.tcl : hand-off views of the ECO database
# =============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

set kind     [need_env VIEW_KIND]
set view_dir [file join $build_dir views]
set stage    13_eco
file mkdir $view_dir

proc read_physical {} {
  read_lef $::stack_dir/asap7_tech_7m.lef
  foreach lef $::env(FLOW_LEFS) { read_lef $lef }
}

# One corner's libraries and the database
proc open_timing {corner} {
  switch -- $corner {
    slow    { set libs [need_env FLOW_LIBS] }
    typical { set libs [need_env FLOW_LIBS_TYPICAL] }
    fast    { set libs [need_env FLOW_LIBS_FAST] }
    default { error "views: unknown corner $corner" }
  }
  read_physical
  foreach lib $libs { read_liberty $lib }
  read_db $::build_dir/$::stage.odb
}

if {$kind eq "abstract"} {

  # ---------------------------------------------------------------------------
  # Abstract and netlists
  # ---------------------------------------------------------------------------

  read_physical
  read_db $build_dir/$stage.odb

  set lef $view_dir/talc_hpe.lef
  write_abstract_lef -bloat_occupied_layers $lef
  if {![file exists $lef] || [file size $lef] == 0} { error "views: no abstract written" }

  # Obstructions on M1 to M7 only
  # The bloated abstract also blocks the threshold implants over the whole
  # outline. The chip routes on metal only, so those entries are dropped.
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set in_obs 0
  set skip 0
  set dropped {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set skip [expr {![regexp {^M[1-7]$} $layer]}]
      if {$skip} { lappend dropped $layer }
    }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set skip 0
    }
    if {!$skip} { lappend kept $line }
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept \n]
  close $file
  puts "views: obstructions dropped from the abstract on [join [lsort -unique $dropped] {, }]"

  write_verilog -include_pwr_gnd $view_dir/talc_hpe_physical.v

  # Fill, decap and tap cells have no Liberty view, so timing and simulation
  # take a netlist without them. They are removed from this session's copy
  # of the database only, which is never saved.
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  if {$removed == 0} { error "views: no fill, decap or tap cells found" }
  write_verilog $view_dir/talc_hpe.v
  puts "views: abstract and netlists of $stage written, $removed physical-only cells left out of talc_hpe.v"

} elseif {$kind eq "model"} {

  # ---------------------------------------------------------------------------
  # Timing model, one corner a session
  # ---------------------------------------------------------------------------

  # With several corners loaded, the fast model took the slow corner's clock
  # to output. The SDC is a copy without set_driving_cell, because the model
  # counts the clock port's driver into every arc.
  set corner [need_env VIEW_CORNER]
  open_timing $corner
  set ::clock_tree_built 1
  read_sdc [need_env VIEW_SDC]
  set spef [need_env VIEW_SPEF]
  if {![file exists $spef]} { error "views: $spef is missing" }
  read_spef $spef

  set lib $view_dir/talc_hpe_$corner.lib
  write_timing_model -library_name talc_hpe_$corner -cell_name talc_hpe $lib
  if {![file exists $lib] || [file size $lib] == 0} { error "views: no timing model written" }
  puts [format "views: %s model from %s, setup %.1f ps, hold %.1f ps" $corner $spef \
    [sta::worst_slack -max] [sta::worst_slack -min]]

} else {
  error "views: unknown view kind $kind"
}
