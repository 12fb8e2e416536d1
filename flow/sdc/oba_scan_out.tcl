# scan_out outside shift (sourced by the func and capture constraints)
# Each scan_out port follows the register that ends its chain, through the chain's output buffer, and every chain
# stays in one clock domain. Outside shift the test logic beyond the block does not read the port; it keeps the result
# stream's budget against that register's own clock, so that no port is left unconstrained and no chain of clk_fe or
# clk_reg reaches a port timed against another clock. A port that a tie cell drives (before the chains are stitched)
# has no register behind it and is left alone.

# The clocks at the clock pin of the register behind a port, or nothing.
proc oba_chain_end_clocks {port} {
  # A port's net carries the port's name.
  set net [get_nets -quiet [get_full_name $port]]
  if {[llength $net] != 1} {
    return {}
  }
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return {}
    }
    set name [get_full_name [get_cells -of_objects $driver]]
    set clock_pin [get_pins -quiet "$name/CLK"]
    if {[llength $clock_pin] == 1} {
      return [dict keys [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]]
    }
    set input [get_pins -quiet "$name/A"]
    if {[llength $input] != 1} {
      return {}
    }
    set net [get_nets -of_objects $input]
  }
  return {}
}

sta::worst_slack_cmd max
set oba_scan_out_ports {}
foreach port [get_ports {scan_out[*]}] {
  set clocks [oba_chain_end_clocks $port]
  if {[llength $clocks] == 1} {
    dict lappend oba_scan_out_ports [lindex $clocks 0] [get_full_name $port]
  } elseif {[llength $clocks] > 1} {
    error "[get_full_name $port]: the register behind it has more than one clock: $clocks"
  }
}
dict for {clock names} $oba_scan_out_ports {
  set outside [at_mean_arrival $clock]
  set_output_delay {*}$outside -max 400 [get_ports $names]
  set_output_delay {*}$outside -min 0 [get_ports $names]
}
