# Scan chain description

foreach name {LIB_FILES ODB_FILE CHAINS_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "scan_chains: $name is not set"
  }
}
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Name of an instance or port as the netlist and the timer spell it
proc plain {object} {
  string map {\\ {}} [$object getName]
}

# Whether an object is a port
proc is_port {object} {
  string match *_p_odb__dbBTerm $object
}

# Output pin that drives a net, or NULL for a net that a port drives
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Input port on a net without a driving cell, or NULL
proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return NULL
}

# Signal input pins of an instance
proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  return $inputs
}

# Whether the timer's arcs from one pin to another invert
proc inverts {from to} {
  set edges [get_timing_edges -from [get_pins [plain [$from getInst]]/[[$from getMTerm] getName]] \
    -to [get_pins [plain [$to getInst]]/[[$to getMTerm] getName]]]
  if {![llength $edges]} {
    error "scan_chains: no arc from [plain [$from getInst]]/[[$from getMTerm] getName]"
  }
  set senses {}
  foreach edge $edges {
    foreach arc [$edge timing_arcs] {
      lappend senses [expr {[$arc from_edge_name] ne [$arc to_edge_name]}]
    }
  }
  set senses [lsort -unique $senses]
  if {[llength $senses] != 1} {
    error "scan_chains: [plain [$from getInst]] is neither a buffer nor an inverter"
  }
  return $senses
}

# Follow a net back through buffers and inverters to the pin or port that
# drives it. Returns the driver (an output pin or an input port), whether
# the way inverts, and the cells passed.
proc trace_back {net} {
  set inverted 0
  set passed {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set port [input_port_of $net]
      if {$port eq "NULL"} {
        error "scan_chains: net [plain $net] has no driver"
      }
      return [list $port $inverted $passed]
    }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1 || [$inst findITerm SCD] ne "NULL"} {
      return [list $driver $inverted $passed]
    }
    set input [lindex $inputs 0]
    set inverted [expr {$inverted ^ [inverts $input $driver]}]
    lappend passed [plain $inst]
    set net [$input getNet]
    if {$net eq "NULL"} {
      error "scan_chains: [plain $inst] has an open input"
    }
  }
}

# Follow a clock pin back to its port. Clock gates pass the clock from
# their CLK pin.
proc clock_of {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      error "scan_chains: [plain [$iterm getInst]] has an open clock pin"
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set port [input_port_of $net]
      if {$port eq "NULL"} {
        error "scan_chains: the clock of [plain [$iterm getInst]] has no driver"
      }
      return [list [plain $port] $inverted]
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set inputs [signal_inputs $inst]
      if {[llength $inputs] != 1} {
        error "scan_chains: the clock of [plain [$iterm getInst]] passes [plain $inst], which is no buffer"
      }
      set input [lindex $inputs 0]
    }
    set inverted [expr {$inverted ^ [inverts $input $driver]}]
    set net [$input getNet]
  }
}

# Edge of a flip-flop's clock pin that launches its output
proc launch_edge {inst} {
  set edges [get_timing_edges -from [get_pins [plain $inst]/CLK] -to [get_pins [plain $inst]/Q]]
  set launch [lsort -unique [lmap edge $edges { lmap arc [$edge timing_arcs] { $arc from_edge_name } }]]
  if {[llength $launch] != 1} {
    error "scan_chains: [plain $inst] launches on [join $launch { and }]"
  }
  return [lindex $launch 0]
}

# Find the scan flip-flops and the scan enable that they share
set scan_flops [dict create]
set enables {}
set spare_flops 0
set used_spares 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue

  # Spare flip-flops lie off the chains, with their scan enable tied low,
  # also once a metal-only change has put them to use
  if {[string match spare_* [$inst getName]]} {
    lassign [trace_back [[$inst findITerm SCE] getNet]] source inverted
    if {[is_port $source]} {
      error "scan_chains: spare [plain $inst] has its scan enable on a port"
    }
    incr spare_flops
    if {[[$inst findITerm Q] getNet] ne "NULL"} {
      incr used_spares
    }
    continue
  }
  dict set scan_flops [plain $inst] 0
  set enable [$inst findITerm SCE]
  lassign [trace_back [$enable getNet]] source inverted
  if {![is_port $source]} {
    error "scan_chains: SCE of [plain $inst] comes from [plain [$source getInst]], not from a port"
  }
  lappend enables [list [plain $source] [expr {1 ^ $inverted}]]
}
set enables [lsort -unique $enables]
if {[llength $enables] != 1} {
  error "scan_chains: the scan flip-flops have [llength $enables] scan enables: [join $enables {, }]"
}
puts "scan_chains: [dict size $scan_flops] scan flip-flops, enable [join [lindex $enables 0] { active }], $spare_flops spares off the chains, $used_spares of them in use"

# Trace each chain back from its scan output to its scan input
set chains {}
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] { plain $bterm }]] {
  if {![regexp {^scan_out\[(\d+)\]$} $port -> number]} continue
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    error "scan_chains: $port is not connected"
  }
  set flops {}
  while {1} {
    lassign [trace_back $net] source inverted
    if {$inverted} {
      error "scan_chains: chain $number inverts before [expr {[llength $flops] ? [lindex $flops 0] : $port}]"
    }
    if {[is_port $source]} break
    set inst [$source getInst]
    set name [plain $inst]
    if {![dict exists $scan_flops $name]} {
      error "scan_chains: chain $number meets [plain $inst], which is no scan flip-flop"
    }
    if {[[$source getMTerm] getName] ne "Q"} {
      error "scan_chains: chain $number leaves $name by [[$source getMTerm] getName], not by Q"
    }
    if {[dict get $scan_flops $name]} {
      error "scan_chains: $name lies on two chains or on a loop"
    }
    dict set scan_flops $name 1
    set flops [linsert $flops 0 $inst]
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL"} {
      error "scan_chains: SCD of $name is open"
    }
  }
  set scan_in [plain $source]
  if {![string match {scan_in\[*\]} $scan_in]} {
    error "scan_chains: chain $number starts at port $scan_in"
  }
  if {![llength $flops]} {
    error "scan_chains: $port is driven straight from $scan_in"
  }

  # Find the chain's one clock and edge
  set clocks {}
  foreach inst $flops {
    lassign [clock_of [$inst findITerm CLK]] clock inverted
    set edge [launch_edge $inst]
    if {$inverted} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    lappend clocks "$clock $edge"
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    error "scan_chains: chain $number shifts on [join $clocks {, }]"
  }
  lassign [lindex $clocks 0] clock edge
  lappend chains [list $number $scan_in $port $clock $edge [lmap inst $flops { plain $inst }]]
  puts [format "scan_chains: chain %d from %s to %s on %s %s, %d flip-flops" \
    $number $scan_in $port $clock $edge [llength $flops]]
}

# Stop on a scan flip-flop that no chain reaches
set missing [lmap {name seen} $scan_flops { if {$seen} continue; set name }]
if {[llength $missing]} {
  error "scan_chains: [llength $missing] scan flip-flops on no chain, first [lindex $missing 0]"
}
if {![llength $chains]} {
  error "scan_chains: the design has no scan output"
}

# Write the description
set channel [open $::env(CHAINS_FILE) w]
puts $channel "# Scan chains of [$block getName], written by flow/scan_chains.tcl"
puts $channel "design [$block getName]"
puts $channel "enable [join [lindex $enables 0]]"
puts $channel "chains [llength $chains]"
set total 0
foreach chain $chains {
  lassign $chain number scan_in scan_out clock edge flops
  puts $channel "chain $number $scan_in $scan_out $clock $edge [llength $flops]"
  set position 0
  foreach name $flops {
    puts $channel "flop [incr position] $name"
  }
  puts $channel "end $number"
  incr total [llength $flops]
}
close $channel
puts "scan_chains: wrote $::env(CHAINS_FILE), [llength $chains] chains, $total flip-flops"
