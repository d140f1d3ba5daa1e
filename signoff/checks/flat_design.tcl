# DESIGN
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(REGION_NETLIST)
link_design rtu_region

# PARASITICS
# The region's SPEF ends at the tiles' pins, and each tile instance reads
# the tile's own SPEF below it.
set tiles [get_cells -filter "ref_name == rtu_tile" *]
foreach tile $tiles {
  read_spef -path [get_name $tile] $::env(TILE_SPEF)
}
read_spef $::env(REGION_SPEF)

# A driver whose net has no load, such as the unread penable, has no
# parasitics to annotate and is counted apart.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
  error "flat design: no annotation summary"
}
set unannotated 0
set unloaded 0
set names [regsub {Found \d+ partially.*} [regsub {.*Found \d+ unannotated drivers\.} $text ""] ""]
foreach line [split $names "\n"] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "flat design: cannot find unannotated driver $name"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {$net ne ""} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set loads [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads] == 0} {
    incr unloaded
    puts "unloaded driver $name"
  } else {
    incr unannotated
    puts "unannotated driver $name"
  }
}
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "flat design: no count of partially annotated drivers"
}
incr unannotated $partial
if {$unannotated + $unloaded != $listed + $partial} {
  error "flat design: $listed unannotated drivers reported, [expr {$unannotated + $unloaded}] read"
}
