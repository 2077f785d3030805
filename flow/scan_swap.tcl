# Scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Pair each plain flip-flop of the kit with its scan twin
set twins [dict create \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2]
set scan_masters [dict create]
dict for {plain scan} $twins {
  set master [$db findMaster $scan]
  if {$master eq "NULL"} {
    error "scan_swap: the library has no $scan"
  }
  dict set scan_masters $plain $master
}

# Find the flip-flops, and stop on any other storage cell, which would
# stay off the chains.
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $twins $master_name]} {
    lappend flops [list [$inst getName] $inst]
  } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $master_name]} {
    error "scan_swap: [$inst getName] is a $master_name, which has no scan twin here"
  }
}
if {![llength $flops]} {
  error "scan_swap: the design has no flip-flop to swap"
}
set flops [lsort -dictionary -index 0 $flops]
puts "scan_swap: [llength $flops] flip-flops to swap"

# Find the scan enable
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan_swap: the design has no port scan_en"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# Swap each flip-flop for its twin under the same name, with the enable on
# SCE. SCD is tied low until the chains are stitched, one tie cell for
# every eight flip-flops in name order, within the kit's fan-out limit.
set tie_master [$db findMaster sg13g2_tielo]
set ties 0
set index 0
foreach pair $flops {
  lassign $pair name inst
  set scan_master [dict get $scan_masters [[$inst getMaster] getName]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_en

  if {$index % 8 == 0} {
    set tie_name "scan_tie_$ties"
    set tie_net [odb::dbNet_create $block $tie_name]
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    [$tie findITerm L_LO] connect $tie_net
    incr ties
  }
  [$twin findITerm SCD] connect $tie_net
  incr index
}
puts "scan_swap: swapped $index flip-flops, $ties tie cells hold the scan inputs low"
