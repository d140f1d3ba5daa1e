# LAYOUT
foreach lib $::env(EDGE_LIBS) {
  read_liberty $lib
}
read_db $::env(EDGE_DB)

# CONSTRAINTS
# The committed constraints with the tree's latencies, and no derate or
# uncertainty. Each crossing or reset path then gets a plain bound that
# counts clock latency at both ends, so that its slack less the bound is
# how far before the receiving clock's pin edge the sending pin edge may
# fall and still be taken at that edge.
set ::clock_tree_built 1
read_sdc $::env(EDGE_SDC)
set_propagated_clock [all_clocks]
set ::sta_recovery_removal_checks_enabled 1
sta::set_preset_clr_arcs_enabled 1
foreach side {-early -late} {
  set_timing_derate $side 1.0 -cell_delay
  set_timing_derate $side 1.0 -net_delay
}
set_clock_uncertainty 0 [all_clocks]
set bound 20.0

proc one_pin {pattern} {
  set pins [get_pins $pattern]
  if {[llength $pins] != 1} {
    error "$pattern matches [llength $pins] pins"
  }
  return $pins
}

set request [one_pin {u_apb.request$*/CLK}]
set request_sync [one_pin {u_request_sync.stage1$*/D}]
set core_reset [one_pin {u_core_reset.stage1$_DFF_PN0_/RESET_B}]
set apb_reset [one_pin {u_apb_reset.stage1$_DFF_PN0_/RESET_B}]
set ready_sync [one_pin {u_core_ready_sync.stage1$*/D}]

set_input_delay 0 -clock clk -rise [get_ports rst_n]
set_input_delay 0 -clock pclk -fall -add_delay [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay $bound -from $request -to $request_sync
set_max_delay $bound -rise_from [get_ports rst_n] -to $core_reset
set_max_delay $bound -fall_from [get_ports rst_n] -to $ready_sync
set_max_delay $bound -from [get_ports presetn] -to $apb_reset
read_spef $::env(EDGE_SPEF)

# WINDOWS
set report [open $::env(EDGE_REPORT) w]
foreach {name option source target} [list \
    request -from $request $request_sync \
    rst_n_release -rise_from [get_ports rst_n] $core_reset \
    presetn_release -from [get_ports presetn] $apb_reset \
    rst_n_assert -fall_from [get_ports rst_n] $ready_sync] {
  set path [find_timing_paths -path_delay max $option $source -to $target]
  if {[llength $path] != 1} {
    error "$name: no timed path"
  }
  set window [expr {[get_property $path slack] - $bound}]
  puts $report [format "%s %.3f" $name $window]
  puts [format "window %s %.3f ns" $name $window]
  report_checks -path_delay max $option $source -to $target -format full_clock_expanded -digits 3
}
close $report
