# Compute-reset assertion into the replica RAM

# The compute reset asserts on a clk edge, and the registers that drive the
# pin registers of the replica RAM and the enable of its clock gate, which
# have no reset of their own, reset on that edge alone. So no clear of a
# flip-flop may reach those endpoints. Timing leaves the clear arcs out by
# default, so they are turned on here. Two items must hold: no path from
# the rst_n port reaches the endpoints through a clear pin, and no path
# through any clear pin reaches them. With RESET_NEGATIVE=1 the
# synchronizer is first wired back to assert at once and u_regs.host_req
# gets its clear back, and the check must fail.

foreach name {LIB_FILES ODB_FILE SPEF_FILE SDC_FILE CLK_PERIOD_NS REPORT_FILE CORNER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "reset_assert: $name is not set"
  }
}
set negative [expr {[info exists ::env(RESET_NEGATIVE)] && $::env(RESET_NEGATIVE) eq "1"}]

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Find the synchronizer stages
set stages {}
foreach inst [$block getInsts] {
  if {[regexp {^u_rst_sync\.stage[12]} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend stages $inst
  }
}
if {[llength $stages] != 2} {
  error "reset_assert: found [llength $stages] stages of u_rst_sync, expected 2"
}

# Wire the clears back for the negative check
if {$negative} {
  set pin_net [[$block findBTerm rst_n] getNet]
  set reset_net [[[lindex $stages 0] findITerm Q] getNet]
  foreach inst $stages {
    if {[regexp {stage2} [$inst getName]]} {
      set reset_net [[$inst findITerm Q] getNet]
    }
  }
  foreach inst $stages {
    set clear [$inst findITerm RESET_B]
    if {$clear eq "NULL"} { error "reset_assert: [$inst getName] has no RESET_B pin" }
    $clear disconnect
    $clear connect $pin_net
    puts "reset_assert: negative check, [$inst getName] RESET_B joined to rst_n"
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[regexp {^u_regs\.host_req} [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
      set clear [$inst findITerm RESET_B]
      $clear disconnect
      $clear connect $reset_net
      puts "reset_assert: negative check, [$inst getName] RESET_B joined to [$reset_net getName]"
      incr joined
    }
  }
  if {$joined != 1} { error "reset_assert: negative check found $joined host_req registers" }
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
sta::set_preset_clr_arcs_enabled 1

# Collect the clear pins and the endpoints
set clears {}
foreach inst [$block getInsts] {
  set clear [$inst findITerm RESET_B]
  if {$clear ne "NULL" && [$clear getNet] ne "NULL"} {
    lappend clears [get_pins "[$inst getName]/RESET_B"]
  }
}
set endpoints {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_replica_ram\.u_ram\.(enable_q|rd_en_q|wr_en_q|addr_q|wr_data_q|field_upper_q|field_lower_q)} $name] && [$inst findITerm CLK] ne "NULL"} {
    set data [$inst findITerm D]
    if {$data eq "NULL"} { error "reset_assert: pin register $name has no D pin" }
    lappend endpoints [get_pins "$name/D"]
  }
  if {[regexp {^u_cg_replica\.} $name] && [$inst findITerm GATE] ne "NULL"} {
    lappend endpoints [get_pins "$name/GATE"]
  }
}
puts "reset_assert: [llength $clears] clear pins, [llength $endpoints] endpoints"
if {[llength $clears] < 1000 || [llength $endpoints] < 30} {
  error "reset_assert: too few clear pins or endpoints found"
}

set channel [open $::env(REPORT_FILE) w]
puts $channel "# compute-reset assertion into the replica RAM's pin registers and clock gate, corner $::env(CORNER), clk $::env(CLK_PERIOD_NS) ns"
set status 0

# No path from the pin through a clear
set from_pin [find_timing_paths -from [get_ports rst_n] -through $clears -to $endpoints -path_delay max -unconstrained -group_path_count 1]
if {[llength $from_pin] > 0} {
  set path [lindex $from_pin 0]
  puts $channel "FAIL asynchronous: a path from rst_n reaches [get_full_name [get_property $path endpoint]] through a clear pin"
  set status 1
} else {
  puts $channel "PASS asynchronous: no path from rst_n reaches an endpoint through a clear pin"
}

# No path through any clear
set through [find_timing_paths -through $clears -to $endpoints -path_delay max -unconstrained -group_path_count 1]
if {[llength $through] > 0} {
  set path [lindex $through 0]
  puts $channel "FAIL clears: [get_full_name [get_property $path startpoint]] reaches [get_full_name [get_property $path endpoint]] through a clear pin"
  set status 1
} else {
  puts $channel "PASS clears: no path through a clear pin reaches an endpoint"
}
close $channel

# Print a path through a clear in full, if there is one
if {$status} {
  report_checks -through $clears -to $endpoints -path_delay max -unconstrained -format full_clock_expanded -fields {fanout cap slew} -digits 3
}
exit $status
