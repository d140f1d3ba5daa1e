# MEMORY READ CAPTURE
# At 6.25 ns the memories' read data leave about 0.23 ns for the wire and
# the clock's variation at the slow corner, and the global placer put the
# capture flops 300 to 800 um away behind repeaters. Each flop whose D pin is
# the only load of a read data pin is moved beside that pin, just outside
# the memory's pin edge, and legalization keeps it within a few rows. The
# read data nets are then kept from repair, so that no repeater comes
# between.
set block [ord::get_db_block]
set gap [ord::microns_to_dbu 1.0]
set memory_master RM_IHPSG13_1P_256x64_c2_bm_bist

# Timing-driven placement has already put buffers on some read data nets,
# which are taken out first.
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    return [lindex $loads 0]
  }
  return ""
}

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $memory_master} {
    lappend memories $inst
  }
}
set repeaters 0
foreach inst $memories {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set load [single_load $net]
    while {$load ne "" && [string match "sg13g2_buf_*" [[[$load getInst] getMaster] getName]]} {
      set buffer [$load getInst]
      set output [[$buffer findITerm X] getNet]
      set next [single_load $output]
      $load disconnect
      [$buffer findITerm X] disconnect
      odb::dbInst_destroy $buffer
      if {$next ne ""} {
        $next disconnect
        $next connect $net
      }
      odb::dbNet_destroy $output
      incr repeaters
      set load $next
    }
  }
}
utl::info FLW 262 "removed $repeaters buffers from memory read data nets"
set moved 0
set kept 0
foreach inst $memories {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set load [single_load $net]
    if {$load eq ""} {
      continue
    }
    set flop [$load getInst]
    if {![[$flop getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} {
      continue
    }
    # The pin's edge is the memory side that its shape touches.
    set pin [$iterm getBBox]
    set width [[$flop getMaster] getWidth]
    set height [[$flop getMaster] getHeight]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    if {[$pin xMax] >= [$box xMax] - $gap} {
      set x [expr {[$box xMax] + $gap}]
    } elseif {[$pin xMin] <= [$box xMin] + $gap} {
      set x [expr {[$box xMin] - $gap - $width}]
    } elseif {[$pin yMin] <= [$box yMin] + $gap} {
      set y [expr {[$box yMin] - $gap - $height}]
    } else {
      set y [expr {[$box yMax] + $gap}]
    }
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr moved
  }
}
utl::info FLW 260 "moved $moved memory read capture flops beside their read data pins"
if {$moved == 0} {
  utl::error FLW 261 "no memory read capture flop found"
}
