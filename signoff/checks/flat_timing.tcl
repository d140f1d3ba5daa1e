source [file join [file dirname [info script]] flat_design.tcl]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

set figures [open $::env(FLAT_FIGURES) w]
proc figure {name value} {
  puts $::figures "$name $value"
  puts "$name $value"
}
figure tiles [llength $tiles]
figure unannotated_drivers $unannotated
figure unloaded_drivers $unloaded

# SLACK
figure setup_wns_ns [format %.4f [sta::worst_slack -max]]
figure setup_tns_ns [format %.4f [sta::total_negative_slack -max]]
figure hold_wns_ns [format %.4f [sta::worst_slack -min]]
figure hold_tns_ns [format %.4f [sta::total_negative_slack -min]]

# CLOCK TREE
# A pin's latency is taken midway between its early and late arrival, as
# the sign-off command does. Clock gates are no sinks.
set flops 0
set tile_flops 0
set memories 0
set latencies {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_name [get_lib_cells -of_objects [$pin instance]]]
  if {[string match *lgcp* $cell]} {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "flat timing: no propagated clock at [get_full_name $pin]"
  }
  lappend latencies [expr {($early + $late) / 2.0}]
  if {[string match RM_* $cell]} {
    incr memories
  } elseif {[string match u_tile* [get_full_name $pin]]} {
    incr tile_flops
  } else {
    incr flops
  }
}
figure top_flops $flops
figure tile_flops $tile_flops
figure memories $memories
set least [tcl::mathfunc::min {*}$latencies]
set most [tcl::mathfunc::max {*}$latencies]
figure latency_min_ns [format %.4f $least]
figure latency_max_ns [format %.4f $most]
figure skew_ns [format %.4f [expr {$most - $least}]]
close $figures
