# Scan chain stitching

# The flow sources this file inside a procedure, and the procedures below
# read these values, so they are global.
global block dbu

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Chains 0 to 7 shift on clk and chain 8 on reg_clk, so no chain crosses a
# clock and none needs a lockup latch.
set plan {clk {0 1 2 3 4 5 6 7} reg_clk {8}}

# Sort the scan flip-flops by clock
set domain [dict create]
set members [dict create]
dict for {clock chains} $plan {
  dict set members $clock {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    if {[dict exists $domain [$inst getName]]} {
      error "scan_stitch: [$inst getName] is clocked by both [dict get $domain [$inst getName]] and $clock"
    }
    dict set domain [$inst getName] $clock
    dict lappend members $clock $inst
  }
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $domain [$inst getName]]} {
    error "scan_stitch: [$inst getName] is on neither clock"
  }
}

# Find the first stages of synchronizers: flip-flops whose data input a
# flip-flop of the other clock drives, through buffers and inverters at
# most (a synchronizer that resets to 1 is a reset flip-flop between two
# inverters on this kit), and the stages of the reset synchronizers. A
# chain must not end on one, or the scan output would carry a crossing.
proc driver_of_net {net} {
  if {$net eq "NULL"} { return "NULL" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

proc driver_of {iterm} { driver_of_net [$iterm getNet] }

# The reset synchronizers take a reset pin at D or at the clear, through
# buffers and inverters at most.
proc from_reset_pin {iterm} {
  if {$iterm eq "NULL"} { return 0 }
  set net [$iterm getNet]
  set driver [driver_of_net $net]
  while {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set driver [driver_of_net $net]
  }
  if {$driver ne "NULL" || $net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {rst_n reg_rst_n}} { return 1 }
  }
  return 0
}

set first_stages {}
dict for {name clock} $domain {
  set inst [$block findInst $name]
  set driver [driver_of [$inst findITerm D]]
  while {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
    set driver [driver_of [$driver findITerm A]]
  }
  if {$driver ne "NULL" && [dict exists $domain [$driver getName]] && [dict get $domain [$driver getName]] ne $clock} {
    lappend first_stages $name
  } elseif {[from_reset_pin [$inst findITerm D]] || [from_reset_pin [$inst findITerm RESET_B]]} {
    lappend first_stages $name
  }
}
puts "scan_stitch: [llength $first_stages] synchronizer first stages: [join $first_stages {, }]"

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Tell whether a flip-flop has a reset: its RESET_B is not tied high
proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
  foreach pin [[$iterm getNet] getITerms] {
    if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}

# Order one chain's flip-flops as a loop that starts and ends at the south:
# up the western half of its strip and down the eastern half, row band by
# row band, so that each link is short.
proc loop_order {insts} {
  set band [expr {20 * $::dbu}]
  set placed [lmap inst $insts { list $inst {*}[center_of $inst] }]
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach side {west east} part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] {
    set keyed {}
    foreach entry $part {
      lassign $entry inst x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 == 0 ? $x : -$x}]
      if {$side eq "east"} {
        set row [expr {-$row}]
        set along [expr {-$along}]
      }
      lappend keyed [list $inst $row $along]
    }
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Net on a pin, made if the pin has none
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Buffer between a scan port and the chain, placed at the pin
proc port_buffer {port name input output} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  set pin [$port getBBox]
  set core [$::block getCoreArea]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [[$buffer getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [[$buffer getMaster] getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set tie_nets {}
set report {}

dict for {clock chains} $plan {
  # Cut the clock's flip-flops into strips of equal count, west to east
  set insts [lsort -integer -index 1 [lmap inst [dict get $members $clock] { list $inst [lindex [center_of $inst] 0] }]]
  set insts [lmap entry $insts { lindex $entry 0 }]
  set count [llength $insts]
  set chain_count [llength $chains]
  if {$count < 2 * $chain_count} {
    error "scan_stitch: $clock has only $count flip-flops for $chain_count chains"
  }

  set start 0
  for {set k 0} {$k < $chain_count} {incr k} {
    set length [expr {$count / $chain_count + ($k < $count % $chain_count ? 1 : 0)}]
    set chain [loop_order [lrange $insts $start [expr {$start + $length - 1}]]]
    incr start $length
    set number [lindex $chains $k]

    # End the chain on a flip-flop with a reset that is no synchronizer
    # first stage, so that the scan output is known after reset in mode func.
    set last [expr {[llength $chain] - 1}]
    set step $last
    while {$step > 0 && ([[lindex $chain $step] getName] in $first_stages || ![has_reset [lindex $chain $step]])} { incr step -1 }
    if {$step != $last} {
      set keep [lindex $chain $step]
      set chain [linsert [lreplace $chain $step $step] end $keep]
    }

    # Feed the chain from its scan input through a buffer beside the pin
    set port [$block findBTerm "scan_in\[$number\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in\[$number\]"]
      $port connect $port_net
    }
    set buffer_net [odb::dbNet_create $block "scan_in_buffered_$number"]
    port_buffer $port "scan_in_buffer_$number" $port_net $buffer_net

    # Link each scan input to the output of the flip-flop before it
    set previous $buffer_net
    foreach inst $chain {
      set scan_input [$inst findITerm SCD]
      set old [$scan_input getNet]
      if {$old ne "NULL"} {
        if {[lsearch -exact $tie_nets $old] < 0} { lappend tie_nets $old }
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [net_of [$inst findITerm Q]]
    }

    # Drive the scan output from the last flip-flop. The RTL ties the port
    # low, perhaps through a port buffer of its own, perhaps on a tie net
    # that other pins share. Only the port's own path moves to the chain.
    set out_port [$block findBTerm "scan_out\[$number\]"]
    set out_net [$out_port getNet]
    set driver [driver_of_net $out_net]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]
        && [llength [$out_net getITerms]] == 1 && [llength [$out_net getBTerms]] == 1} {
      set tied_pin [$driver findITerm A]
    } else {
      set tied_pin $out_port
    }
    set tie_net [$tied_pin getNet]
    set tie [driver_of_net $tie_net]
    if {$tie eq "NULL" || [[$tie getMaster] getName] ne "sg13g2_tielo"} {
      error "scan_stitch: scan_out\[$number\] is not tied low, so it cannot be taken over"
    }
    $tied_pin disconnect
    if {$tied_pin eq $out_port} {
      set port_net [odb::dbNet_create $block "scan_out_$number"]
      $out_port connect $port_net
      port_buffer $out_port "scan_out_buffer_$number" $previous $port_net
    } else {
      $tied_pin connect $previous
    }
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }

    lappend report [format "scan_stitch: chain %d on %-7s %5d flip-flops, first %s, last %s" \
      $number $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
}

# Remove the tie cells that held the scan inputs
set removed 0
foreach net $tie_nets {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] } else { incr loads }
  }
  if {$loads == 0} {
    foreach tie $ties { odb::dbInst_destroy $tie; incr removed }
    odb::dbNet_destroy $net
  }
}

# Connect the supplies of the port buffers
global_connect

foreach line $report { puts $line }
puts "scan_stitch: removed $removed tie cells"
