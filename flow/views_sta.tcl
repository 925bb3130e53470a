# =============================================================================
# views_sta.tcl : timing sessions on the routed netlist
# =============================================================================

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
  return $::env($name)
}

set kind     [need_env VIEW_KIND]
set corner   [need_env VIEW_CORNER]
set out_file [need_env VIEW_OUT]

# -----------------------------------------------------------------------------
# Routed netlist, one corner's libraries and parasitics
# -----------------------------------------------------------------------------

foreach lib [need_env VIEW_LIBS] { read_liberty $lib }
read_verilog [need_env VIEW_NETLIST]
link_design talc_hpe
if {[info exists env(VIEW_SPEF)] && $env(VIEW_SPEF) ne ""} {
  if {![file exists $env(VIEW_SPEF)]} { error "views: $env(VIEW_SPEF) is missing" }
  read_spef $env(VIEW_SPEF)
}

if {$kind eq "sdc"} {

  # ---------------------------------------------------------------------------
  # Mode constraints written out, and the mean clock arrival
  # ---------------------------------------------------------------------------

  set mode [need_env VIEW_MODE]
  set ::clock_tree_built 1
  set ::talc_scan_en_free 0
  read_sdc [need_env VIEW_SDC]

  set file [open $out_file w]
  puts $file "mode    $mode"
  puts $file "corner  $corner"
  foreach clock {clk hclk} {
    puts $file [format "mean_arrival_ps  %-5s %.2f" $clock [mean_clock_arrival $clock]]
  }
  close $file

  if {[info exists env(VIEW_SDC_OUT)] && $env(VIEW_SDC_OUT) ne ""} {
    write_sdc -digits 4 $env(VIEW_SDC_OUT)
  }
  puts "views: $mode mean arrivals at the $corner corner written to $out_file"

} elseif {$kind eq "reference"} {

  # ---------------------------------------------------------------------------
  # Port timing for the model check
  # ---------------------------------------------------------------------------

  # The budgets are read before the tree is counted, so that every port
  # delay counts from the clock's edge at its port, and are then set to 0.
  # The models leave out clock uncertainty, so it is 0 here too.
  set ::clock_tree_built 0
  read_sdc [need_env VIEW_SDC]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty 0 [all_clocks]

  set groups {
    in_*       {clk  {in_valid in_data[*] in_bytes[*] in_flow[*] in_dir in_open in_fin in_time[*]} {in_ready}}
    out_*      {clk  {} {out_valid out_data[*]}}
    out_ready  {clk  {out_ready} {}}
    h*         {hclk {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready} {hreadyout hrdata[*] hresp}}
  }
  dict for {group spec} $groups {
    lassign $spec clock inputs outputs
    if {[llength $inputs]}  { set_input_delay  0 -clock $clock [get_ports $inputs] }
    if {[llength $outputs]} { set_output_delay 0 -clock $clock [get_ports $outputs] }
  }

  # Worst slack through each port and data edge. With delays of 0 and no
  # uncertainty, setup is the period less the slack, hold the negated hold
  # slack, and the clock to output times are the arrivals.
  proc slack_of {port side edge} {
    set slack [get_property $port slack_${side}_${edge}]
    if {$slack eq "" || abs($slack) > 1e6} { return "" }
    return $slack
  }
  proc figure {expression} {
    if {[catch {expr $expression} value]} { return "" }
    format %.2f $value
  }

  set file [open $out_file w]
  puts $file "# group\tport\tcheck\tedge\tps"
  dict for {group spec} $groups {
    lassign $spec clock inputs outputs
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports -quiet $inputs] {
      # An input that drives no pin has no arcs
      if {![llength [get_pins -quiet -of_objects [get_nets -quiet [get_name $port]]]]} {
        puts "views: [get_name $port] drives no pin"
        continue
      }
      foreach edge {rise fall} {
        set setup [figure "$period - [slack_of $port max $edge]"]
        set hold  [figure "-[slack_of $port min $edge]"]
        puts $file "$group\t[get_name $port]\tsetup\t$edge\t$setup"
        puts $file "$group\t[get_name $port]\thold\t$edge\t$hold"
      }
    }
    foreach port [get_ports -quiet $outputs] {
      foreach edge {rise fall} {
        set late  [figure "$period - [slack_of $port max $edge]"]
        set early [figure "[slack_of $port min $edge]"]
        puts $file "$group\t[get_name $port]\tclock_to_output_max\t$edge\t$late"
        puts $file "$group\t[get_name $port]\tclock_to_output_min\t$edge\t$early"
      }
    }
  }
  close $file
  puts "views: $corner port timing written to $out_file"

} elseif {$kind eq "readback"} {

  # ---------------------------------------------------------------------------
  # One SDC read into a fresh session
  # ---------------------------------------------------------------------------

  set ::clock_tree_built 1
  puts "readback: reading [need_env VIEW_SDC]"
  read_sdc [need_env VIEW_SDC]
  puts "readback: constraints read"
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  puts "readback: check_setup done"
  report_checks -unconstrained -path_delay max -group_path_count 5 -format end
  puts "readback: done"

} else {
  error "views: unknown session kind $kind"
}
