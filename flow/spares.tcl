# Spare cells for metal-only changes
#
# Clusters of spare cells are placed after global placement, where the
# logic lies. Each cluster has its own tie cells, and every spare input is
# tied, so that a later change needs only metal and vias: it moves spare
# inputs from the tie nets to its own nets and takes the outputs. Spare
# flip-flops are clocked by clk from the start, so the tree builder gives
# them leaves like any other register, and a patch never needs a new clock
# buffer. They stay off the scan chains, so that a patch that uses one
# leaves the chains and their test patterns as they were.

# The flow sources this file inside a procedure, and the procedures below
# read these values, so they are global.
global block db dbu

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# One cluster: master, count, and the input pins tied high (all others low)
set mix {
  sg13g2_inv_1         3 {}
  sg13g2_nand2_1       3 {}
  sg13g2_nor2_1        3 {}
  sg13g2_and2_1        1 {}
  sg13g2_or2_1         1 {}
  sg13g2_a21oi_1       2 {}
  sg13g2_o21ai_1       2 {}
  sg13g2_xor2_1        1 {}
  sg13g2_mux2_1        2 {}
  sg13g2_buf_1         1 {}
  sg13g2_buf_4         1 {}
  sg13g2_dlygate4sd3_1 1 {}
  sg13g2_sdfrbpq_1     2 {RESET_B}
}
set clusters 20
set tile_um 250.0

# Count the placed logic cells in square tiles over the core
set core [$block getCoreArea]
set tile [expr {round($tile_um * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $tile))}]
set rows [expr {int(ceil(double([$core dy]) / $tile))}]
set tiles [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isFiller]} continue
  lassign [$inst getLocation] x y
  set key [list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]]
  dict lappend tiles $key [list $x $y]
}
puts "spares: [dict size $tiles] of [expr {$columns * $rows}] tiles of $tile_um um hold logic"

# Give one cluster to each tile that holds at least 2% of the logic cells,
# so that every channel and the spine get spares, then the rest in
# proportion to the cells, one at a time to the tile with the most cells
# per cluster so far
set total 0
dict for {key places} $tiles { incr total [llength $places] }
set given [dict create]
set cluster 0
foreach {key places} [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $tiles] {
  set first [expr {$cluster < $clusters && [llength $places] >= 0.02 * $total}]
  dict set given $key $first
  incr cluster $first
}
for {} {$cluster < $clusters} {incr cluster} {
  set best ""
  set best_share 0.0
  dict for {key places} $tiles {
    set share [expr {double([llength $places]) / ([dict get $given $key] + 1)}]
    if {$share > $best_share} {
      set best $key
      set best_share $share
    }
  }
  dict incr given $best
}

# Centre each cluster on the cell nearest the centroid of its share of the
# tile's cells. A tile with several clusters is cut into strips by x.
set centres {}
dict for {key count} $given {
  if {!$count} continue
  set places [lsort -integer -index 0 [dict get $tiles $key]]
  set size [llength $places]
  for {set part 0} {$part < $count} {incr part} {
    set share [lrange $places [expr {$part * $size / $count}] [expr {($part + 1) * $size / $count - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap place $share { lindex $place 0 }]] / [llength $share]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $share { lindex $place 1 }]] / [llength $share]}]
    set nearest [lindex $share 0]
    foreach place $share {
      if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) <
          abs([lindex $nearest 0] - $x) + abs([lindex $nearest 1] - $y)} {
        set nearest $place
      }
    }
    lappend centres $nearest
  }
}
set centres [lsort -integer -index 0 [lsort -integer -index 1 $centres]]

# Clock of the spare flip-flops
set clock_net [[$block findBTerm clk] getNet]

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc new_cell {master_name name x y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "spares: no master $master_name" }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Build the clusters: cells in rows of six around the centre, which
# detailed placement then legalizes
set row_height [expr {round(3.78 * $dbu)}]
set pitch [expr {round(4.8 * $dbu)}]
set made 0
set number 0
foreach centre $centres {
  lassign $centre centre_x centre_y
  set prefix [format "spare_%02d" $number]
  set low [new_net ${prefix}_lo]
  set high [new_net ${prefix}_hi]
  set slot 0
  set cells {}
  lappend cells [new_cell sg13g2_tielo ${prefix}_tielo $centre_x $centre_y]
  lappend cells [new_cell sg13g2_tiehi ${prefix}_tiehi $centre_x $centre_y]
  [[lindex $cells 0] findITerm L_LO] connect $low
  [[lindex $cells 1] findITerm L_HI] connect $high
  foreach {master_name count high_pins} $mix {
    set short [string range $master_name 7 end]
    for {set index 0} {$index < $count} {incr index} {
      incr slot
      set x [expr {$centre_x + ($slot % 6 - 3) * $pitch}]
      set y [expr {$centre_y + ($slot / 6 - 2) * $row_height}]
      set inst [new_cell $master_name ${prefix}_${short}_$index $x $y]
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] ne "INPUT"} continue
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$mterm getName] in $high_pins} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
      lappend cells $inst
    }
  }

  # Keep the spares and their ties from repair. The flip-flops stay free,
  # because the tree builder stops at a register that it may not touch.
  foreach inst $cells {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr made [llength $cells]
  puts [format "spares: %s at (%.0f, %.0f) um, %d cells" $prefix \
    [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] [llength $cells]]
  incr number
}
puts "spares: $made cells in $number clusters"
