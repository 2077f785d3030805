# Port buffers at their pins
#
# Global placement puts each port's buffer beside the logic that it serves,
# which for the register port and the timing bus lies up to 630 um from the
# pin. The port net then carries that wire: the chip sees up to 0.11 pF on
# an input, and an output's own transition grows with the wire. Each port's
# buffer is moved here to its pin, just inside the core, before timing
# repair, so that the long wire lies inside the block behind a buffer, where
# repair sizes and buffers it, and the port net stays short. Detailed
# placement then legalizes the buffers beside their pins.

# The flow sources this file inside a procedure, and the procedure below
# reads these values, so they are global.
global block dbu

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Distance from the core's edge at which a buffer is put, in um
set inset_um 4.0
if {[info exists ::env(PORT_BUFFER_INSET_UM)] && $::env(PORT_BUFFER_INSET_UM) ne ""} {
  set inset_um $::env(PORT_BUFFER_INSET_UM)
}
set inset [expr {round($inset_um * $dbu)}]

proc signal_mterms {master direction} {
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $direction} { lappend found $mterm }
  }
  return $found
}

# A port's buffer is the one cell on the port's net, with one signal input
# and one output, and the port on the side that the cell does not drive
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { return "" }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { return "" }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![$master isCore] || [$inst isFixed]} { return "" }
  if {[llength [signal_mterms $master INPUT]] != 1 || [llength [signal_mterms $master OUTPUT]] != 1} { return "" }
  set side [[$iterm getMTerm] getIoType]
  if {([$bterm getIoType] eq "INPUT" && $side ne "INPUT") || ([$bterm getIoType] eq "OUTPUT" && $side ne "OUTPUT")} {
    return ""
  }
  return $inst
}

set core [$block getCoreArea]
set moved 0
set skipped {}
set before_total 0.0
set before_longest 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ni {INPUT OUTPUT}} continue
  set inst [port_buffer $bterm]
  if {$inst eq ""} {
    lappend skipped [$bterm getName]
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($dbu)}]
  set before_total [expr {$before_total + $distance}]
  if {$distance > $before_longest} { set before_longest $distance }

  # The pin's place, drawn into the core by the inset
  set x [expr {min(max($pin_x - $width / 2, [$core xMin] + $inset), [$core xMax] - $inset - $width)}]
  set y [expr {min(max($pin_y - $height / 2, [$core yMin] + $inset), [$core yMax] - $inset - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
# Drive every output with sg13g2_buf_4 at least, whose output rises in
# about 0.49 ns into the views' 300 fF at the slow corner, a fifth of the
# kit's 2.51 ns limit. Repair sizes a driver down to the 10 fF of the
# specification, where sg13g2_buf_1 rises in 1.88 ns at 300 fF, so the
# output buffers are kept from it.
set resized 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set inst [port_buffer $bterm]
  if {$inst eq ""} continue
  if {![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind strength]} {
    error "port_buffers: [$bterm getName] is driven by [[$inst getMaster] getName]"
  }
  if {$strength < 4} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_4]
    incr resized
  }
  $inst setDoNotTouch 1
}
puts "port_buffers: $resized output buffers raised to strength 4"

puts [format "port_buffers: moved %d port buffers to their pins; they had lain %.0f um from their pins at most and %.0f um on average" \
  $moved $before_longest [expr {$moved ? $before_total / $moved : 0}]]
puts "port_buffers: ports with no buffer of their own: [join [lsort $skipped] {, }]"
