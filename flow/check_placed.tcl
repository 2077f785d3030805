# Gate after global placement

foreach name {ODB_FILE LIB_FILES SDC_FILE SIGNOFF_MODE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "check_placed: $name is not set"
  }
}
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set mode $::env(SIGNOFF_MODE)
puts "check_placed: $::env(ODB_FILE) in mode $mode"

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "check_placed: FAIL $message"
}

# Read the constraints, and fail on every object that they name and the
# design lacks, and on every command that this leaves without effect
utl::redirectStringBegin
set result [catch { read_sdc $::env(SDC_FILE) } message]
set output [utl::redirectStringEnd]
if {$result} {
  fail "the constraints stop with: $message"
}
foreach line [split $output "\n"] {
  if {[regexp {not found|does nothing|matches nothing|no objects|empty} $line]} {
    fail "constraint: [string trim $line]"
  }
}
puts "check_placed: constraints read, [llength [all_clocks]] clocks"

# Check that every endpoint is timed and every register clocked
# An endpoint that only the set_max_delay of an asynchronous input bounds,
# such as the first stage of the compute reset's synchronizer, counts as
# timed, and the count line that names it goes with it.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops
set output [string trim [utl::redirectStringEnd]]
set lines {}
set bounded 0
foreach line [split $output "\n"] {
  set line [string trim $line]
  if {$line eq ""} continue
  set pin [get_pins -quiet $line]
  if {[llength $pin] == 1} {
    set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {[llength $ends] == 1 && [[lindex $ends 0] is_path_delay]} {
      incr bounded
      continue
    }
  }
  lappend lines $line
}
if {$bounded && [llength $lines] == 1 && [regexp {There (is|are) (\d+) unconstrained endpoint} [lindex $lines 0] -> _ count] && $count == $bounded} {
  set lines {}
}
if {$bounded} {
  puts "check_placed: $bounded endpoints bounded by set_max_delay alone"
}
foreach line [lrange $lines 0 20] {
  fail "timing: $line"
}
puts "check_placed: endpoints checked"

# Check the macros: placed, fixed, on the grid, inside the core and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "$name is [$inst getOrient], not R0 or MX"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "$name at ($x, $y) is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name reaches outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      fail "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} {
  fail "the design has no macro"
}
puts "check_placed: [expr {[llength $boxes] / 2}] macros checked"

# Check that every supply pin is on a supply net
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
puts "check_placed: $supply_pins supply pins checked"

# Check that the grid reaches every macro supply pin. The cells are not
# yet legal, so they miss their rails, and only the macros are judged.
set macro_names [lmap {name box} $boxes { set name }]
foreach net_name {VDD VSS} {
  utl::redirectStringBegin
  set result [catch { check_power_grid -net $net_name } message]
  set output [utl::redirectStringEnd]
  if {$result && ![regexp {Cut off|Unconnected} $output]} {
    fail "check_power_grid on $net_name stopped: $message"
  }
  set cell_parts 0
  foreach line [split $output "\n"] {
    if {[regexp {Unconnected instance (\S+)/} $line -> name] && $name in $macro_names} {
      fail "$name is not reached by the grid of $net_name"
    }
    if {[regexp {Cut off from the main part of net \S+: (\d+) part\(s\) with (\d+) cell and (\d+) block pins} $line -> parts cells macro_pins]} {
      set cell_parts $parts
      if {$macro_pins} {
        fail "$macro_pins macro pins are cut off from the grid of $net_name"
      }
    }
  }
  puts "check_placed: grid of $net_name reaches every macro ($cell_parts parts with unplaced cells left to the placement check)"
}

if {[llength $failures]} {
  error "check_placed: [llength $failures] failures in mode $mode"
}
puts "check_placed: pass in mode $mode"
