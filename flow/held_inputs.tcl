# Inputs that the loaded constraints hold at a constant
#
# The ports that set_case_analysis, set_logic_zero or set_logic_one holds at
# 0 or 1, for the scripts that drive the ports. Call after read_sdc.

proc held_inputs {} {
  foreach command {sta::get_port_pin sta::pin_case_logic_value sta::pin_logic_value} {
    if {[info commands $command] eq ""} {
      error "held_inputs: this timer has no $command"
    }
  }
  set held {}
  foreach port [all_inputs] {
    set pin [sta::get_port_pin $port]
    if {[sta::pin_case_logic_value $pin] in {0 1} || [sta::pin_logic_value $pin] in {0 1}} {
      lappend held [get_full_name $port]
    }
  }
  return $held
}
