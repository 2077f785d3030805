# Macro placement and keep-outs

# The flow sources this file inside a procedure, and the procedures below
# read these values, so they are global.
global dbu core_left core_bottom core_right core_top

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
puts "floorplan: core [format %.2f [expr {$core_right - $core_left}]] x [format %.2f [expr {$core_top - $core_bottom}]] um"

# Find the macros by master, in the order of their instance names, and
# check that the design has exactly the planned set.
proc macros_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "floorplan: expected $count instances of $master_name, found [llength $found]"
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

lassign [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist 3] w0 w1 w2
lassign [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist 1] replica
lassign [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist 4] c0 c1 c2 c3

proc width_of {inst} { expr {double([[$inst getMaster] getWidth]) / $::dbu} }
proc height_of {inst} { expr {double([[$inst getMaster] getHeight]) / $::dbu} }

# Place a macro by its lower-left corner in um, on the manufacturing grid.
# Every macro stays R0 or MX, so its supply pins stay upright on Metal4 and
# its signal pins on its long edge, which faces a channel.
proc place_macro {inst x y orient} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set x [expr {round($x * $::dbu / $grid) * $grid}]
  set y [expr {round($y * $::dbu / $grid) * $grid}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %-3s at (%.3f, %.3f)" [$inst getName] $orient [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Size the channels
# Each column is split into two equal channels between its macros. W1 and
# W2, and C1 and C2, stand back to back with a small gap between them.
set back_gap 10.0
set west_free [expr {$core_top - $core_bottom - 3 * [height_of $w0] - [height_of $replica] - $back_gap}]
set east_free [expr {$core_top - $core_bottom - 4 * [height_of $c0] - $back_gap}]
set west_channel [expr {$west_free / 2}]
set east_channel [expr {$east_free / 2}]
set spine [expr {$core_right - $core_left - [width_of $w0] - [width_of $c0]}]
puts [format "floorplan: channels A and B %.1f um, C and D %.1f um, spine %.1f um" $west_channel $east_channel $spine]
if {$west_channel < 100 || $east_channel < 100 || $spine < 300} {
  error "floorplan: the core is too small for the planned columns"
}

# Place the west column, flush west
set x $core_left
set y [expr {$core_top - [height_of $w0]}]
place_macro $w0 $x $y R0
set y [expr {$y - $west_channel - [height_of $w1]}]
place_macro $w1 $x $y MX
set y [expr {$y - $back_gap - [height_of $w2]}]
place_macro $w2 $x $y R0
place_macro $replica $x $core_bottom MX

# Place the east column, flush east
set x [expr {$core_right - [width_of $c0]}]
set y [expr {$core_top - [height_of $c0]}]
place_macro $c0 $x $y R0
set y [expr {$y - $east_channel - [height_of $c1]}]
place_macro $c1 $x $y MX
set y [expr {$y - $back_gap - [height_of $c2]}]
place_macro $c2 $x $y R0
place_macro $c3 $x $core_bottom MX

# Keep cells off a ring round each macro, clipped to the core. The ring on
# the pin edge leaves the router room to reach the pins. The macro placer
# of the next step keeps the same halo.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
proc block_box {x0 y0 x1 y1 {soft 0}} {
  set x0 [expr {max($x0, $::core_left)}]
  set y0 [expr {max($y0, $::core_bottom)}]
  set x1 [expr {min($x1, $::core_right)}]
  set y1 [expr {min($y1, $::core_top)}]
  if {$x1 <= $x0 || $y1 <= $y0} { return }
  set box [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
  if {$soft} {
    $box setSoft
  }
}

# The pin edge (south in R0, north in MX) gets a wider ring, so that the
# wires leaving the pins can turn along the edge before the first row.
set pin_edge 12.0
foreach inst [list $w0 $w1 $w2 $replica $c0 $c1 $c2 $c3] {
  set bounds [$inst getBBox]
  set south [expr {[$inst getOrient] eq "R0" ? $pin_edge : $halo}]
  set north [expr {[$inst getOrient] eq "MX" ? $pin_edge : $halo}]
  block_box [expr {double([$bounds xMin]) / $dbu - $halo}] [expr {double([$bounds yMin]) / $dbu - $south}] \
            [expr {double([$bounds xMax]) / $dbu + $halo}] [expr {double([$bounds yMax]) / $dbu + $north}]
}

# Keep the channel mouths clear
# All traffic between a channel and the spine passes its mouth, so global
# placement leaves the last stretch of each channel empty for wiring.
# The blockage is soft: repair buffers may still go there.
set mouth 40.0
set west_edge [expr {$core_left + [width_of $w0]}]
set east_edge [expr {$core_right - [width_of $c0]}]
foreach {upper lower} [list $w0 $w1 $w2 $replica] {
  set top [expr {double([[$upper getBBox] yMin]) / $dbu - $halo}]
  set bottom [expr {double([[$lower getBBox] yMax]) / $dbu + $halo}]
  block_box [expr {$west_edge - $mouth}] $bottom $west_edge $top 1
}
foreach {upper lower} [list $c0 $c1 $c2 $c3] {
  set top [expr {double([[$upper getBBox] yMin]) / $dbu - $halo}]
  set bottom [expr {double([[$lower getBBox] yMax]) / $dbu + $halo}]
  block_box $east_edge $bottom [expr {$east_edge + $mouth}] $top 1
}

# Keep a wiring strip beside the middle macros
# Every wire between channels C and D passes the spine beside C1 and C2,
# and every wire between channels A and B passes beside W1 and W2, since
# the macros block Metal1 to Metal4. The first global route overflowed
# there, so cells stay off a strip along those edges.
set strip 40.0
foreach {upper lower} [list $w1 $w2] {
  set top [expr {double([[$upper getBBox] yMax]) / $dbu + $halo}]
  set bottom [expr {double([[$lower getBBox] yMin]) / $dbu - $halo}]
  block_box [expr {$west_edge + $halo}] $bottom [expr {$west_edge + $halo + $strip}] $top 1
}
foreach {upper lower} [list $c1 $c2] {
  set top [expr {double([[$upper getBBox] yMax]) / $dbu + $halo}]
  set bottom [expr {double([[$lower getBBox] yMin]) / $dbu - $halo}]
  block_box [expr {$east_edge - $halo - $strip}] $bottom [expr {$east_edge - $halo}] $top 1
}
