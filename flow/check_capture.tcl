# Capture registers of SRAM read data on the routed layout

# Every data output of every SRAM must drive exactly one load, the D pin of
# its capture register, with no cell between them; the register must sit
# within CAPTURE_MAX_UM of the pin; and its earliest clock arrival must
# come no earlier than the latest at the macro's own clock pin, at slow
# with the derates (clocks propagated, extracted wires). With CAPTURE_NEGATIVE=1 one register is first moved 200 um away,
# and the check must fail.

foreach name {LIB_FILES ODB_FILE SPEF_FILE SDC_FILE CLK_PERIOD_NS REPORT_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "check_capture: $name is not set"
  }
}
set max_um 40.0
if {[info exists ::env(CAPTURE_MAX_UM)]} { set max_um $::env(CAPTURE_MAX_UM) }
set negative [expr {[info exists ::env(CAPTURE_NEGATIVE)] && $::env(CAPTURE_NEGATIVE) eq "1"}]

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Move one capture register away for the negative check
if {$negative} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] eq $inst} continue
        set victim [$load getInst]
        lassign [$victim getLocation] x y
        $victim setLocation $x [expr {$y + round(200 * $dbu)}]
        puts "check_capture: negative check, moved [$victim getName] 200 um"
        break
      }
      break
    }
    break
  }
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

proc latest {pin} {
  get_property [get_pins $pin] arrival_max_rise
}
proc earliest {pin} {
  get_property [get_pins $pin] arrival_min_rise
}

set channel [open $::env(REPORT_FILE) w]
puts $channel [format "# limits: one load on each data output, a flip-flop's D pin, within %.1f um, clocked no earlier than the macro" $max_um]
puts $channel "# at slow with the derates: macro_clk is the latest arrival at A_CLK, capture_clk the latest of the registers' earliest arrivals, lead_ns the smallest earliest capture arrival less macro_clk"
puts $channel [format "%-40s %5s %6s %8s %9s %9s %10s  %s" macro outputs unread worst_um macro_clk capture_clk lead_ns verdict]
set failures 0
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  set macro_clock [latest "$name/A_CLK"]
  set outputs 0
  set unread 0
  set worst_um 0.0
  set worst_lead 1e9
  set latest_capture 0.0
  set faults {}

  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { incr unread; continue }
    set pin [$iterm getBBox]
    set loads [lmap load [$net getITerms] { if {[$load getInst] eq $inst} continue; set load }]
    if {[llength $loads]} { incr outputs }

    # An output that the RTL leaves open (B_DOUT of a work buffer) has no load
    if {[llength $loads] == 0} {
      incr unread
      continue
    }

    # One load, the D pin of a flip-flop
    if {[llength $loads] != 1} {
      lappend faults "[[$iterm getMTerm] getName] drives [llength $loads] loads"
      continue
    }
    set load [lindex $loads 0]
    set master [[$load getInst] getMaster]
    if {[[$load getMTerm] getName] ne "D" || ![regexp {^sg13g2_s?dfr} [$master getName]]} {
      lappend faults "[[$iterm getMTerm] getName] drives [[$load getInst] getName]/[[$load getMTerm] getName], not a register's D pin"
      continue
    }

    # Distance from the macro's pin to the register's D pin
    set d [$load getBBox]
    set um [expr {(abs(([$pin xMin] + [$pin xMax]) - ([$d xMin] + [$d xMax])) / 2.0 \
      + abs(([$pin yMin] + [$pin yMax]) - ([$d yMin] + [$d yMax])) / 2.0) / $dbu}]
    if {$um > $worst_um} { set worst_um $um }
    if {$um > $max_um} {
      lappend faults [format "%s register %s is %.1f um away" [[$iterm getMTerm] getName] [[$load getInst] getName] $um]
    }

    # Clock of the register against the macro's
    set capture_clock [earliest "[[$load getInst] getName]/CLK"]
    set lead [expr {$capture_clock - $macro_clock}]
    if {$lead < $worst_lead} { set worst_lead $lead }
    if {$capture_clock > $latest_capture} { set latest_capture $capture_clock }
    if {$lead < 0} {
      lappend faults [format "%s register clocked %.3f ns before the macro" [[$iterm getMTerm] getName] [expr {-$lead}]]
    }
  }

  set verdict [expr {[llength $faults] ? "FAIL" : "pass"}]
  if {$outputs == 0} { set verdict FAIL; lappend faults "no data output found" }
  puts $channel [format "%-40s %5d %6d %8.1f %9.3f %9.3f %10.3f  %s" $name $outputs $unread $worst_um $macro_clock $latest_capture $worst_lead $verdict]
  foreach fault [lrange $faults 0 4] { puts $channel "#   $fault" }
  if {[llength $faults] > 5} { puts $channel "#   and [expr {[llength $faults] - 5}] more" }
  if {[llength $faults] || $outputs == 0} { incr failures }
}
if {$macros != 8} {
  puts $channel "# expected 8 SRAMs, found $macros"
  incr failures
}
puts $channel [expr {$failures ? "check_capture: FAIL, $failures macros" : "check_capture: PASS, $macros macros"}]
close $channel
puts [expr {$failures ? "check_capture: FAIL, $failures macros" : "check_capture: PASS, $macros macros"}]
if {$failures} { exit 1 }
