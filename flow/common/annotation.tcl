# DRIVERS WITHOUT PARASITICS
# A net without a load has no wire, and sign-off's extraction writes no
# parasitics for it (the tiles' unused edge outputs and the unread penable).
# Such drivers are counted apart, and a loaded one without parasitics fails.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no annotation summary"
}
set listed [lindex [regexp -inline {unannotated drivers\.\n(.*?)\nFound} $annotation] 1]
set unloaded 0
set loaded {}
foreach name [split [string trim $listed] \n] {
  set name [string trim $name]
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    set net [get_nets -quiet -of_objects $port]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  set loads 0
  if {[llength $net]} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                     + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
if {[llength $loaded] + $unloaded != $unannotated} {
  error "listed [expr {[llength $loaded] + $unloaded}] unannotated drivers of $unannotated"
}
puts "drivers without parasitics: $unloaded on nets without a load, [llength $loaded] loaded, $partial in part"
if {[llength $loaded] || $partial} {
  puts [join [lrange $loaded 0 19] \n]
  error "[llength $loaded] loaded drivers without parasitics and $partial annotated in part"
}
