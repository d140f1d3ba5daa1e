# DESIGN
# OpenROAD links a netlist only against LEF masters, so the technology and
# cell LEFs are read first where they are given.
if {[info exists ::env(FLAT_LEFS)]} {
  foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(REGION_NETLIST)
link_design rtu_region

# PARASITICS
# The region's SPEF ends at the tiles' pins, and each tile instance reads
# the tile's own SPEF below it. A timer that looks up a net's parasitics by
# its top net drops the tile's part of every net that crosses a tile pin, so
# such a timer reads both levels merged into one SPEF (flat_spef.py). Its
# tiles are then flat and are found by their cells' names.
set tiles [get_cells -quiet -filter "ref_name == rtu_tile" *]
if {[info exists ::env(FLAT_SPEF)] && $::env(FLAT_SPEF) ne ""} {
  read_spef $::env(FLAT_SPEF)
  if {![llength $tiles]} {
    set prefixes {}
    foreach cell [get_cells *] {
      set name [get_full_name $cell]
      if {[string first / $name] > 0} {
        dict set prefixes [lindex [split $name /] 0] 1
      }
    }
    set tiles [dict keys $prefixes]
  }
} else {
  foreach tile $tiles {
    read_spef -path [get_name $tile] $::env(TILE_SPEF)
  }
  read_spef $::env(REGION_SPEF)
}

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
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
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
