# Pin placement from the pin-order file

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

# Find the spans from the placed macros
# A column's channels are the gaps of more than 50 um between its macros,
# from north to south. The spine lies between the two columns.
set west {}
set east {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set entry [list [$box yMax] [$box yMin] [$box xMin] [$box xMax]]
  if {([$box xMin] + [$box xMax]) / 2 < $middle} {
    lappend west $entry
  } else {
    lappend east $entry
  }
}
if {![llength $west] || ![llength $east]} {
  error "pins: the macro columns are not placed"
}

set spans [dict create]
foreach {column names} [list $west {channel_a channel_b} $east {channel_c channel_d}] {
  set sorted [lsort -integer -decreasing -index 0 $column]
  set gaps {}
  foreach upper [lrange $sorted 0 end-1] lower [lrange $sorted 1 end] {
    set top [lindex $upper 1]
    set bottom [lindex $lower 0]
    if {($top - $bottom) > 50 * $dbu} {
      lappend gaps [list [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]]
    }
  }
  if {[llength $gaps] != [llength $names]} {
    error "pins: expected [llength $names] channels in a column, found [llength $gaps]"
  }
  foreach name $names gap $gaps {
    dict set spans $name $gap
  }
}
set spine_left [tcl::mathfunc::max {*}[lmap entry $west { lindex $entry 3 }]]
set spine_right [tcl::mathfunc::min {*}[lmap entry $east { lindex $entry 2 }]]
dict set spans spine [list [expr {double($spine_left) / $dbu}] [expr {double($spine_right) / $dbu}]]
dict for {name span} $spans {
  puts [format "pins: %-9s from %8.2f to %8.2f um" $name {*}$span]
}

# Read the pin-order file
set order_file $::env(PIN_ORDER_FILE)
set channel [open $order_file]
set lines [split [read $channel] "\n"]
close $channel

set groups {}
set line_number 0
foreach line $lines {
  incr line_number
  regsub {#.*$} $line {} line
  if {[string trim $line] eq ""} continue
  if {[lindex $line 0] in {north south east west}} {
    if {[llength $line] != 5} {
      error "pins: $order_file:$line_number: a group needs edge, layer, span, from and to"
    }
    lassign $line edge layer span from to
    if {![dict exists $spans $span]} {
      error "pins: $order_file:$line_number: unknown span $span"
    }
    lappend groups [list $edge $layer $span $from $to {}]
    continue
  }
  if {![llength $groups]} {
    error "pins: $order_file:$line_number: pin before any group"
  }
  set names {}
  if {[regexp {^(\S+)\[(\d+):(\d+)\]$} [lindex $line 0] -> base high low]} {
    set step [expr {$high >= $low ? -1 : 1}]
    for {set bit $high} {$bit != $low + $step} {incr bit $step} {
      lappend names "$base\[$bit\]"
    }
  } else {
    lappend names [lindex $line 0]
  }
  set partner {}
  if {[llength $line] == 3 && [lindex $line 1] eq "at"} {
    set partner [lindex $line 2]
  } elseif {[llength $line] != 1} {
    error "pins: $order_file:$line_number: cannot read '$line'"
  }
  set group [lindex $groups end]
  foreach name $names {
    lset group 5 end+1 [list $name $partner]
  }
  lset groups end $group
}

# Check that every port is listed exactly once
set listed {}
foreach group $groups {
  foreach pin [lindex $group 5] {
    set name [lindex $pin 0]
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: $order_file lists $name, which is no port"
    }
    if {$name in $listed} {
      error "pins: $order_file lists $name twice"
    }
    lappend listed $name
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $listed} {
    error "pins: port [$bterm getName] is missing from $order_file"
  }
}

# Place each group, spread evenly over its share of the span
set placed 0
foreach group $groups {
  lassign $group edge layer span from to pins
  lassign [dict get $spans $span] span_low span_high
  set low [expr {$span_low + $from * ($span_high - $span_low)}]
  set high [expr {$span_low + $to * ($span_high - $span_low)}]
  set count 0
  foreach pin $pins {
    if {[lindex $pin 1] eq ""} { incr count }
  }
  set index 0
  foreach pin $pins {
    lassign $pin name partner
    if {$partner ne ""} {
      set other [[$block findBTerm $partner] getBBox]
      set offset [expr {([$other xMin] + [$other xMax]) / 2.0 / $dbu}]
    } else {
      set offset [expr {$low + ($index + 0.5) * ($high - $low) / $count}]
      incr index
    }
    switch $edge {
      north { set location [list $offset $die_top] }
      south { set location [list $offset $die_bottom] }
      west  { set location [list $die_left $offset] }
      east  { set location [list $die_right $offset] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr placed
  }
}
puts "pins: placed $placed pins from $order_file"

# Check that each pin placed at a partner's offset landed on it
foreach group $groups {
  foreach pin [lindex $group 5] {
    lassign $pin name partner
    if {$partner eq ""} continue
    set here [[$block findBTerm $name] getBBox]
    set there [[$block findBTerm $partner] getBBox]
    if {[$here xMin] != [$there xMin] || [$here xMax] != [$there xMax]} {
      error "pins: $name is not at the offset of $partner"
    }
  }
}
