# Tie cell sharing

# The flow sources this file inside a procedure, and the procedures below
# read these values, so they are global.
global block dbu

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Loads of a group lie within this reach of its first load, in um, and a
# group holds at most the kit's fan-out limit. The shared nets are kept
# from later repairs, which would give each SRAM input a tie of its own
# again.
set group_size 8
set reach 60.0
set band [expr {round(20.0 * $dbu)}]

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place of a pin, which on a macro lies far from its centre
proc place_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [center_of [$iterm getInst]]
  }
  list $x $y
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc count_cells {} {
  llength [$::block getInsts]
}

set cells_before [count_cells]

foreach {master_name pin_name} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  # Collect the ties of this polarity and their loads. A tie that drives a
  # port keeps its net, since the port's pin sets its place.
  set ties {}
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
      error "ties: [$inst getName] drives no net"
    }
    if {[llength [$net getBTerms]] || [$net isDoNotTouch] || [$inst isDoNotTouch]} continue
    lappend ties [list $inst {*}[center_of $inst]]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lappend loads [list $iterm {*}[place_of $iterm]]
    }
  }
  set tie_count [llength $ties]
  set load_count [llength $loads]
  if {!$tie_count} {
    puts "ties: no $master_name to share"
    continue
  }

  # Order the loads along row bands, alternately west to east and east to
  # west, so that neighbours in the list are neighbours on the die.
  set keyed {}
  foreach entry $loads {
    lassign $entry iterm x y
    set row [expr {$y / $band}]
    lappend keyed [list $entry $row [expr {$row % 2 == 0 ? $x : -$x}]]
  }
  set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }]

  # Cut the list into groups of nearby loads
  set groups {}
  set group {}
  set first {}
  foreach entry $ordered {
    set here [lrange $entry 1 2]
    if {[llength $group] == $group_size || ([llength $group] && [distance $first $here] > $reach * $dbu)} {
      lappend groups $group
      set group {}
    }
    if {![llength $group]} { set first $here }
    lappend group $entry
  }
  if {[llength $group]} { lappend groups $group }

  # Give each group the free tie nearest its centre, and move its loads
  # onto that tie's net
  set free [dict create]
  set kept {}
  foreach entry $ties { dict set free [lindex $entry 0] [lrange $entry 1 2] }
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / [llength $group]}]
    set best {}
    set best_distance {}
    dict for {inst place} $free {
      set gap [distance $place [list $x $y]]
      if {$best eq "" || $gap < $best_distance} {
        set best $inst
        set best_distance $gap
      }
    }
    dict unset free $best
    set net [[$best findITerm $pin_name] getNet]
    foreach entry $group {
      set iterm [lindex $entry 0]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    lappend kept $net
  }

  foreach net $kept { $net setDoNotTouch 1 }

  # Delete the ties that are left without loads
  set removed 0
  dict for {inst place} $free {
    set net [[$inst findITerm $pin_name] getNet]
    if {[llength [$net getITerms]] != 1} {
      error "ties: [$inst getName] still drives [expr {[llength [$net getITerms]] - 1}] pins"
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  puts [format "ties: %-12s %5d pins on %5d cells, now on %5d cells (%d removed)" \
    $master_name $load_count $tie_count [expr {$tie_count - $removed}] $removed]
}

puts "ties: [count_cells] cells, [expr {$cells_before - [count_cells]}] fewer than before"
