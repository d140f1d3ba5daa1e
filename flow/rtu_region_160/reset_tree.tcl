# CORE RESET TREE
# The released core reset leaves one synchronizer in the south band for
# every flop of the region and the four tiles' reset pins. Repair after
# placement made it a chain of up to 28 buffers that ran 4 mm to the north
# band, and at 6.25 ns its release missed recovery and the synchronous
# resets. Once the clock tree stands, that chain is taken out and the net
# is built again as a tree: the tiles' reset pins get a branch of their own,
# the other loads are cut by location into groups of at most eight, each
# group gets a buffer at its centre, and the buffers are grouped the same
# way, level by level, until the root drives eight loads or fewer. The
# tree's buffers are kept from repair, which may still add repeaters to its
# longer nets.
set block [ord::get_db_block]
set fanout 8

proc reset_tree_center {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# Items are {iterm x y}; groups of at most $size, cut along the longer side
proc reset_tree_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$wide > $tall ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  # Cut at a multiple of the group size, so that groups stay full
  set groups [expr {int(ceil([llength $items] / double($size)))}]
  set half [expr {($groups / 2) * $size}]
  concat [reset_tree_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [reset_tree_groups [lrange $sorted $half end] $size]
}

# The spot of the item nearest to x y
proc reset_tree_nearest {items x y} {
  set best [lindex $items 0]
  foreach item $items {
    if {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y) <
        abs([lindex $best 1] - $x) + abs([lindex $best 2] - $y)} {
      set best $item
    }
  }
  lrange $best 1 2
}

proc reset_tree_buffer {block master root name items x y} {
  set inst [odb::dbInst_create $block $master $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  # A net named as its driver confuses the name map of the extracted SPEF.
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType SIGNAL
  [$inst findITerm A] connect $root
  [$inst findITerm X] connect $net
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  list [$inst findITerm A] $x $y
}

proc reset_tree_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ROOT
# The synchronizer's last stage drives the test mode multiplexer, whose
# output is the released reset.
set stage2 {}
foreach inst [$block getInsts] {
  if {[string match "u_core_reset.stage2*" [$inst getName]]} {
    lappend stage2 $inst
  }
}
if {[llength $stage2] != 1} {
  utl::error FLW 270 "expected one core reset synchronizer stage, found [llength $stage2]"
}
# Repair may have put buffers between the stage and the multiplexer.
set root {}
set queue [list [[[lindex $stage2 0] findITerm Q] getNet]]
while {[llength $queue] && $root eq ""} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_mux2_*" $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          set root [$out getNet]
        }
      }
    } elseif {[string match "sg13g2_buf_*" $master]} {
      lappend queue [[$inst findITerm X] getNet]
    }
  }
}
if {$root eq "" || $root eq "NULL"} {
  utl::error FLW 271 "the released core reset multiplexer was not found"
}

# BUFFERS OF REPAIR
# Every buffer below the root, found through the nets they drive
set buffers {}
set sinks {}
set queue [list $root]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
      lappend queue [[$inst findITerm X] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
utl::info FLW 272 "released core reset: [llength $buffers] buffers of repair, [llength $sinks] loads"
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}

# TILE RESET PINS
# Repair may leave a tile's reset pin behind a pair of inverters, which the
# search above does not pass, and the pin would then join a leaf of the
# region's tree. Every tile reset pin that the root reaches through buffers
# and an even number of inverters is joined to the root itself.
set polarity [dict create [$root getName] 0]
set queue [list $root]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} $master]} {
      continue
    }
    set output [[$inst findITerm [expr {[string match "sg13g2_inv_*" $master] ? "Y" : "X"}]] getNet]
    if {$output eq "NULL" || [dict exists $polarity [$output getName]]} {
      continue
    }
    set flip [expr {[string match "sg13g2_inv_*" $master] ? 1 : 0}]
    dict set polarity [$output getName] [expr {[dict get $polarity [$net getName]] ^ $flip}]
    lappend queue $output
  }
}
set moved_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtu_tile"} {
    continue
  }
  set pin [$inst findITerm rst_n]
  set net [$pin getNet]
  if {$net eq $root} {
    continue
  }
  if {$net eq "NULL" || ![dict exists $polarity [$net getName]] || [dict get $polarity [$net getName]]} {
    utl::error FLW 275 "[$inst getName]/rst_n is not the released core reset"
  }
  $pin disconnect
  $pin connect $root
  incr moved_pins
}
utl::info FLW 276 "tile reset pins joined to the released core reset: $moved_pins"

# TILE BRANCH AND GROUPS
set tile_items {}
set other_items {}
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set item [concat [list $iterm] [reset_tree_location $iterm]]
  if {[[[$iterm getInst] getMaster] getName] eq "rtu_tile"} {
    lappend tile_items $item
  } else {
    lappend other_items $item
  }
}
set large [[ord::get_db] findMaster sg13g2_buf_16]
set middle [[ord::get_db] findMaster sg13g2_buf_8]
set small [[ord::get_db] findMaster sg13g2_buf_4]
# Leaf buffers stand at the centre of their loads. A buffer of a higher
# level stands where its nearest load is to the root: at the centres, the
# groups above the leaves mixed the channels between the tiles with the
# north band, and a flop 1.5 mm from the root was reached over 6 mm of
# wire that missed recovery at sign-off.
set root_spot {}
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_spot [reset_tree_location $iterm]
  }
}
set made {}
set level 0
set items $other_items
while {[llength $items] > $fanout - 1} {
  set master [expr {$level == 0 ? $small : $middle}]
  set next {}
  set index 0
  foreach group [reset_tree_groups $items $fanout] {
    set name "rst_tree_${level}_$index"
    if {$level == 0} {
      lassign [reset_tree_center $group] x y
    } else {
      lassign [reset_tree_nearest $group {*}$root_spot] x y
    }
    lappend next [reset_tree_buffer $block $master $root $name $group $x $y]
    lappend made $name
    incr index
  }
  utl::info FLW 273 "reset tree level $level: $index buffers"
  set items $next
  incr level
}
if {[llength $tile_items]} {
  lappend made rst_tree_tiles
  reset_tree_buffer $block $large $root rst_tree_tiles $tile_items {*}[reset_tree_center $tile_items]
}
global_connect
set_dont_touch [get_cells $made]

# Repair after placement once rebuilt tile 3's reset onto a pair of
# inverters off the region's tree, and the pin missed at sign-off by
# 0.47 ns. The branch's net is kept as built, so that the repairs after the
# tree cannot move a tile's pin again.
if {[llength $tile_items]} {
  set_dont_touch [get_nets rst_tree_tiles_net]
}

# The nets above the leaves run up to 4 mm, so they are kept to the upper
# layers, whose lower resistance needs fewer repeaters.
set trunks [list [$root getName]]
foreach name $made {
  if {![string match "rst_tree_0_*" $name]} {
    lappend trunks "${name}_net"
  }
}
set_net_routing -layers Metal4-Metal5 [get_nets $trunks]
utl::info FLW 274 "reset tree of [llength $made] buffers in $level levels, root fanout [llength [lmap i [$root getITerms] {expr {[$i isInputSignal] ? 1 : [continue]}}]]"
