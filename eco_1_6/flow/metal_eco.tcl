# Metal-only ECO on the routed base

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)
set output [file join $::env(RESULTS_DIR) 6_1_fill.odb]

# Record each cell's master, place and orientation
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set states_before [cell_states]

# Edits of the patch
# The edit file is written by eco/map_spares.py. It only moves pins of
# existing cells between nets and creates nets, through the procedures
# below, which note every net whose pins change.
set touched [dict create]
set moved_pins 0
set new_nets 0

proc patch_net {name} {
  global block new_nets
  if {[$block findNet $name] ne "NULL"} {
    error "metal_eco: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  incr new_nets
}

proc patch_connect {inst_name pin_name net_name} {
  global block touched moved_pins
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "metal_eco: no cell $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "metal_eco: $inst_name has no pin $pin_name" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "metal_eco: no net $net_name" }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} { return }

  # Spares and their tie nets are kept from repair: lift that for the edit
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    if {[$old isSpecial] || [$old getSigType] in {POWER GROUND}} {
      error "metal_eco: $inst_name/$pin_name is on the supply net [$old getName]"
    }
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held { $object setDoNotTouch 1 }
  dict set touched $net_name 1
  incr moved_pins
}

# Start the incremental global route before the edits, so that it sees
# what they change
global_route -start_incremental
source $::env(ECO_EDITS)
puts "metal_eco: $moved_pins pins moved, $new_nets nets created, [dict size $touched] nets touched"

# Hold every cell: a metal-only change adds, removes, moves and resizes
# nothing
set states_after [cell_states]
if {$states_after ne $states_before} {
  error "metal_eco: the edits changed cells"
}

# Take up the wires of every touched net
set unwired 0
set touched_file [open [file join $::env(RESULTS_DIR) 6_1_touched_nets.txt] w]
foreach name [lsort [dict keys $touched]] {
  puts $touched_file $name
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
close $touched_file
puts "metal_eco: $unwired wires taken up"

# Route the touched nets
global_route -end_incremental
set route_args [list -output_drc [file join $report_dir 6_1_eco_drc.rpt] -verbose 1]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args {*}$::env(ECO_ROUTE_ARGS)

# Antennas must be mended by routing, since a diode would be a new cell
if {[check_antennas -report_file [file join $report_dir 6_1_eco_antennas.log]]} {
  error "metal_eco: antenna violations on the new wires"
}
if {![design_is_routed]} {
  error "metal_eco: the design has unrouted nets"
}
if {[cell_states] ne $states_before} {
  error "metal_eco: routing changed cells"
}
global_connect

orfs_write_db $output
puts "metal_eco: wrote $output"
