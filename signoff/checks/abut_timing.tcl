# OpenROAD links the two copies only against LEF masters.
if {[info exists ::env(ABUT_LEFS)]} {
  foreach lef $::env(ABUT_LEFS) {
    read_lef $lef
  }
}
read_liberty $::env(ABUT_VIEW)
read_verilog $::env(ABUT_NETLIST)
link_design rtu_two_copies

# CLOCK
# The chip's tree is taken to reach both copies' clk pins at the same time,
# and each copy's own insertion delay is inside its view's arcs. The clock
# is propagated, because an ideal clock is moved back by the views' tree
# latency, the early one at capture and the late one at launch, which made
# both setup and hold 0.26 ns better than they are.
create_clock -name clk -period $::env(ABUT_PERIOD) [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup $::env(ABUT_SETUP_UNCERTAINTY) [get_clocks clk]
set_clock_uncertainty -hold $::env(ABUT_HOLD_UNCERTAINTY) [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# NEIGHBOR BUS
set bus [get_pins u_west/nbr_e_*]
set setup {}
set hold {}
set unchecked 0
foreach pin $bus {
  set late [get_property $pin slack_max]
  set early [get_property $pin slack_min]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e29 || abs($early) > 1e29} {
    incr unchecked
    continue
  }
  lappend setup $late
  lappend hold $early
}
report_checks -path_delay max -to $bus -digits 3 -format full_clock_expanded
report_checks -path_delay min -to $bus -digits 3 -format full_clock_expanded

# VERDICT
puts "bus_pins [llength $bus]"
puts "unchecked_pins $unchecked"
set failed [expr {![llength $bus] || $unchecked > 0}]
if {[llength $setup]} {
  set setup_wns [tcl::mathfunc::min {*}$setup]
  set hold_wns [tcl::mathfunc::min {*}$hold]
  puts [format "setup_wns_ns %.4f" $setup_wns]
  puts [format "hold_wns_ns %.4f" $hold_wns]
  set failed [expr {$failed || $setup_wns < 0 || $hold_wns < 0}]
}
puts "abutment $::env(ABUT_CORNER): [expr {$failed ? "FAIL" : "PASS"}]"
if {$failed} {
  exit 1
}
