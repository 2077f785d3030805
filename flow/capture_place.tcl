# Capture registers of SRAM read data

# An SRAM's read takes up to 6.7 ns of the 7.40 ns grade at slow, so the
# register that captures each data output must sit at its pin. After global
# placement, every flip-flop whose D input an SRAM output drives is moved
# to just outside the macro's edge, below or above the pin; detailed
# placement then legalizes it there. A buffer that timing-driven placement
# put between the pin and its register is removed, so that the output
# drives the register's D pin alone. The macros and registers are found by
# query, not by name.

global block dbu

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clearance from the macro's edge to the register's near side
set gap_um 6.0

proc is_flop {master} {
  regexp {^sg13g2_s?dfr} [$master getName]
}

# Loads of a net, looking through the buffers that timing-driven placement
# may have put in front of a register; each buffer is returned too
proc capture_loads {net macro depth} {
  set found {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal] || [$load getInst] eq $macro} continue
    set inst [$load getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $depth < 4} {
      lappend found [list buffer $inst]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend found {*}[capture_loads [$iterm getNet] $macro [expr {$depth + 1}]]
        }
      }
    } elseif {[is_flop [$inst getMaster]] && [[$load getMTerm] getName] eq "D"} {
      lappend found [list register $inst]
    }
  }
  return $found
}

set moved 0
set macros 0
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  incr macros
  set box [$inst getBBox]
  set mid_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set count 0

  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue

    # Find the pin's place on the macro's edge
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set below [expr {([$pin yMin] + [$pin yMax]) / 2 < $mid_y}]

    # Move each capture register, and any buffer before it, beside the pin
    foreach load [capture_loads $net $inst 0] {
      lassign $load kind reg
      set width [[$reg getMaster] getWidth]
      set height [[$reg getMaster] getHeight]
      set left [expr {$x - $width / 2}]
      if {$below} {
        set bottom [expr {[$box yMin] - round($gap_um * $dbu) - $height}]
      } else {
        set bottom [expr {[$box yMax] + round($gap_um * $dbu)}]
      }
      $reg setLocation $left $bottom
      $reg setPlacementStatus PLACED
      if {$kind eq "register"} { incr count }
      if {$kind eq "buffer"} { lappend buffers [$reg getName] }
    }
  }
  puts [format "capture_place: %-40s %3d capture registers at its data pins" [$inst getName] $count]
  incr moved $count
}
if {$macros == 0 || $moved == 0} {
  error "capture_place: found $macros macros and $moved capture registers"
}
puts "capture_place: moved $moved capture registers beside $macros macros"

# Remove the buffers in front of the registers. remove_buffers with no
# argument would remove every buffer, the clock tree's too, so it is called
# only with names.
set buffers [lsort -unique $buffers]
if {[llength $buffers]} {
  remove_buffers {*}$buffers
  foreach name $buffers {
    if {[$block findInst $name] ne "NULL"} {
      error "capture_place: buffer $name is still in the design"
    }
  }
}
puts "capture_place: removed [llength $buffers] buffers between SRAM data outputs and their registers"
