# Net totals of one SPEF against a reference SPEF of the same routed block

foreach name {SPEF_FILE REFERENCE_SPEF CORNER REPORT_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "compare_spef: $name is not set"
  }
}

# Read each net's total capacitance (fF) and resistance (ohm) from a SPEF
proc net_totals {file} {
  set channel [open $file r]
  set names [dict create]
  set totals [dict create]
  set cap_unit ""
  set res_unit ""
  set section ""
  set net ""
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set words [split [string trim $line]]
      switch -- [lindex $words 0] {
        *C_UNIT {
          set cap_unit [expr {[lindex $words 1] * [dict get {PF 1000.0 FF 1.0} [lindex $words 2]]}]
        }
        *R_UNIT {
          set res_unit [expr {[lindex $words 1] * [dict get {OHM 1.0 KOHM 1000.0} [lindex $words 2]]}]
        }
        *NAME_MAP { set section names }
        *PORTS { set section ports }
        *D_NET {
          set net [lindex $words 1]
          if {[dict exists $names $net]} { set net [dict get $names $net] }
          dict set totals $net [list [expr {[lindex $words 2] * $cap_unit}] 0.0]
          set section net
        }
        *RES { set section res }
        *CAP - *CONN { set section net }
        *END { set section "" }
        default {
          if {$section eq "names" && [llength $words] == 2} {
            dict set names [lindex $words 0] [string map {\\ {}} [lindex $words 1]]
          }
        }
      }
      continue
    }
    if {$section eq "res"} {
      set words [regexp -all -inline {\S+} $line]
      if {[llength $words] == 4} {
        dict set totals $net [list [lindex [dict get $totals $net] 0] \
          [expr {[lindex [dict get $totals $net] 1] + [lindex $words 3] * $res_unit}]]
      }
    }
  }
  close $channel
  if {$cap_unit eq "" || $res_unit eq "" || ![dict size $totals]} {
    error "compare_spef: cannot read $file"
  }
  return $totals
}

# Value at a fraction of a sorted list
proc percentile {values fraction} {
  lindex $values [expr {int($fraction * ([llength $values] - 1) + 0.5)}]
}

set ours [net_totals $::env(SPEF_FILE)]
set reference [net_totals $::env(REFERENCE_SPEF)]
set common {}
set only_ours {}
set only_reference {}
foreach net [dict keys $ours] {
  if {[dict exists $reference $net]} { lappend common $net } else { lappend only_ours $net }
}
foreach net [dict keys $reference] {
  if {![dict exists $ours $net]} { lappend only_reference $net }
}
set common [lsort $common]

# Sum over the common nets and rank the ratios of the nets that carry
# more than 1 fF or 1 ohm
set sums {0.0 0.0 0.0 0.0}
set cap_ratios {}
set res_ratios {}
foreach net $common {
  lassign [dict get $ours $net] cap res
  lassign [dict get $reference $net] reference_cap reference_res
  set sums [list [expr {[lindex $sums 0] + $cap}] [expr {[lindex $sums 1] + $reference_cap}] \
    [expr {[lindex $sums 2] + $res}] [expr {[lindex $sums 3] + $reference_res}]]
  if {$reference_cap > 1.0} { lappend cap_ratios [expr {$cap / $reference_cap}] }
  if {$reference_res > 1.0} { lappend res_ratios [expr {$res / $reference_res}] }
}
set cap_ratios [lsort -real $cap_ratios]
set res_ratios [lsort -real $res_ratios]

set lines [list "# $::env(CORNER): [file tail $::env(SPEF_FILE)] against [file tail $::env(REFERENCE_SPEF)]"]
lappend lines [format "nets: %d in both, %d only here, %d only in the reference" \
  [llength $common] [llength $only_ours] [llength $only_reference]]
if {[llength $only_ours]} { lappend lines "  only here, first: [join [lrange [lsort $only_ours] 0 4] {, }]" }
if {[llength $only_reference]} { lappend lines "  only in the reference, first: [join [lrange [lsort $only_reference] 0 4] {, }]" }
lassign $sums cap reference_cap res reference_res
lappend lines [format "total capacitance: %.1f pF against %.1f pF, ratio %.4f" \
  [expr {$cap / 1000}] [expr {$reference_cap / 1000}] [expr {$cap / $reference_cap}]]
lappend lines [format "total resistance: %.1f kohm against %.1f kohm, ratio %.4f" \
  [expr {$res / 1000}] [expr {$reference_res / 1000}] [expr {$res / $reference_res}]]
foreach kind {capacitance resistance} ratios [list $cap_ratios $res_ratios] {
  lappend lines [format "net %s ratio over %d nets: 5%% %.3f, median %.3f, 95%% %.3f" $kind [llength $ratios] \
    [percentile $ratios 0.05] [percentile $ratios 0.5] [percentile $ratios 0.95]]
}

# List a sample: the clock roots, the five largest nets of the reference
# and every 5,000th common net by name
set largest [lrange [lsort -real -decreasing -stride 2 -index 1 \
  [concat {*}[lmap net $common { list $net [lindex [dict get $reference $net] 0] }]]] 0 9]
set sample [concat {clk reg_clk} [dict keys $largest]]
for {set index 0} {$index < [llength $common]} {incr index 5000} { lappend sample [lindex $common $index] }
lappend lines [format "%-44s %10s %10s %7s %10s %10s %7s" net C_fF C_ref_fF ratio R_ohm R_ref_ohm ratio]
foreach net [lsort -unique $sample] {
  if {![dict exists $ours $net] || ![dict exists $reference $net]} continue
  lassign [dict get $ours $net] cap res
  lassign [dict get $reference $net] reference_cap reference_res
  lappend lines [format "%-44s %10.2f %10.2f %7.3f %10.1f %10.1f %7s" $net $cap $reference_cap \
    [expr {$cap / $reference_cap}] $res $reference_res \
    [expr {$reference_res > 0 ? [format %.3f [expr {$res / $reference_res}]] : "-"}]]
}
set channel [open $::env(REPORT_FILE) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts "compare_spef: wrote $::env(REPORT_FILE)"
