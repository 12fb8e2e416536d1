# Flavour ECO on the routed block
# Reads the route stage's database (copied here as 5_3_pre_eco), extracts its parasitics at both corners and mends
# the last hold and slew misses by threshold-voltage swaps alone. The kit draws the SLVT, LVT and RVT flavours of a
# cell alike but for the implant layers, so a swap moves no pin and needs no new wire: the routed wires stay as the
# route stage left them, and the ECO's detailed route (flow/scripts/eco_route.tcl), which sweeps the whole block on
# this design, is not needed.
#  - Clock tuning, with OBA_ECO_FLAVOUR_TUNE = 1: flow/scripts/eco_clock.tcl's flavour swaps on early leaf drivers
#    and on the scan legs' delay cells, none taken out; with OBA_ECO_FLAVOUR_TUNE = legs, on the scan legs' delay
#    cells alone. The legs move whole domains in shift only, and the extracted parasitics show where global
#    routing's estimate, on which the legs were last set, left them.
#  - Setup: for each endpoint under OBA_ECO_SETUP_MARGIN ps, the cells of its worst path (launch flop and data cells)
#    one flavour faster, then the capture flop's clock driver one flavour slower.
#  - Hold: for each endpoint under OBA_ECO_HOLD_MARGIN ps, the cells of its worst path (launch flop and data cells)
#    one flavour slower, then the launch flop's clock driver one flavour slower and the capture flop's one faster.
#  - A clock driver's swap is kept only if every register it drives stays within its domain's window of before the
#    swaps (earliest to latest arrival, in func and, for scan flops, in shift, at both corners), so that the ECO
#    leaves no domain's insertion later and no skew wider.
#  - Slew: for each pin over the limit, its net's driver one flavour faster, then that driver's own driver.
# A swap is kept only if it raises the endpoint's slack (or lowers the pin's slew), leaves no more hold shortfall
# below the margin over the whole block than before, and leaves the worst setup slack at or above the smaller of its
# value before the swap and OBA_ECO_SETUP_MARGIN ps. Every kept swap is printed. The session then checks that every
# cell kept its footprint and place and every net its pins, and lists the swaps (5_4_eco_swaps.txt), which
# flow/scripts/eco_apply.tcl applies to the route stage's database to write 5_route.odb and 5_route.sdc of this flow
# variant, from which the final stages run as usual.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_pre_eco.odb 5_3_pre_eco.sdc
source $::env(OBA_FLOW)/scripts/eco_lib.tcl
source $::env(OBA_FLOW)/scripts/eco_clock.tcl
eco_extract eco_before
eco_report "before the flavour swaps"

set hold_margin $::env(OBA_ECO_HOLD_MARGIN)
set setup_margin $::env(OBA_ECO_SETUP_MARGIN)

proc eco_footprint { master } {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} stem
  return $stem
}
proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_insts [dict create]
set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
  dict set before_insts [$inst getName] [list [eco_footprint [[$inst getMaster] getName]] {*}[$inst getLocation] \
    [$inst getOrient]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [eco_net_pins $net]
  }
}

# Pins are kept as the database's terminals and looked up again after each swap (eco_clock_iterm_pin).
# hold endpoints under the margin: {endpoint_iterm slack}, worst first
proc eco_hold_shortfalls {} {
  set found {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $::hold_margin -group_path_count 100000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set iterm [sta::sta_to_db_pin [get_property $path_end endpoint]]
    if {$iterm eq "NULL"} {
      error "eco flavour: a hold endpoint under the margin is not a cell pin:\
        [get_full_name [get_property $path_end endpoint]]"
    }
    lappend found [list $iterm [get_property $path_end slack]]
  }
  return $found
}
# the sum of the shortfalls below the margin over the whole block (ps)
proc eco_hold_shortfall_sum {} {
  set sum 0.0
  foreach entry [eco_hold_shortfalls] {
    set sum [expr {$sum + $::hold_margin - [lindex $entry 1]}]
  }
  return $sum
}
proc eco_worst_setup {} {
  set worst inf
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}
proc eco_iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc eco_endpoint_hold { iterm } {
  set path_ends [find_timing_paths -path_delay min -to [eco_clock_iterm_pin $iterm] -group_path_count 1 \
                   -endpoint_path_count 1]
  if {![llength $path_ends]} {
    error "eco flavour: no hold path to [eco_iterm_name $iterm]"
  }
  return [get_property [lindex $path_ends 0] slack]
}
# the slew at a pin, negated so that higher is better
proc eco_pin_slew_figure { iterm } {
  return [expr {-[get_property [eco_clock_iterm_pin $iterm] slew_max]}]
}
# pins over their slew limit, from the checker's report, as terminals
proc eco_slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      # the report may print the bus brackets of a name without their escapes
      if {![string match {*\\\[*} $pin]} {
        set pin [string map {[ \\[ ] \\]} $pin]
      }
      set found [get_pins -quiet $pin]
      if {[llength $found] != 1} {
        error "eco flavour: the slew report's pin $pin is not found once in the design"
      }
      set iterm [sta::sta_to_db_pin $found]
      if {$iterm eq "NULL"} {
        puts "eco flavour: slew at the port $pin: no cell to swap"
        continue
      }
      if {[lsearch -exact $pins $iterm] < 0} {
        lappend pins $iterm
      }
    } elseif {[string match *VIOLATED* $line]} {
      error "eco flavour: unread line of the slew report: $line"
    }
  }
  return $pins
}
proc eco_driver_of { iterm } {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

# 1 if every register that a clock driver drives lies within its domain's window of before the ECO, in func and, for
# a scan flop, in shift, at every corner: a clock driver's swap may leave no domain's insertion later or skew wider
proc eco_clock_within { inst } {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(DFF|SDF)} $master]} {
        continue
      }
      dict for {clock by_corner} [eco_clock_arrivals [eco_clock_iterm_pin $iterm]] {
        if {![dict exists $::clock_limits $clock] || ($clock eq "scan_clk" && ![string match SDF* $master])} {
          continue
        }
        dict for {corner time} $by_corner {
          lassign [dict get $::clock_limits $clock $corner] low high
          if {$time > $high + 0.05 || $time < $low - 0.05} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

# Tries one flavour step on a cell; keeps it when measure (a command that returns a figure, better when higher)
# improves and the block's hold shortfall and worst setup hold, and for a clock driver (within_clocks 1) when its
# registers stay within their domains' windows. Returns 1 if kept.
set swaps 0
proc eco_try_swap { inst direction measure label {within_clocks 0} } {
  set old [[$inst getMaster] getName]
  set new [eco_clock_flavour $old $direction]
  if {$new eq ""} {
    return 0
  }
  set figure_before [eval $measure]
  set shortfall_before $::shortfall_now
  set setup_before $::setup_now
  eco_clock_swap $inst $new
  set figure_after [eval $measure]
  set shortfall_after [eco_hold_shortfall_sum]
  set setup_after [eco_worst_setup]
  if {$figure_after > $figure_before && $shortfall_after <= $shortfall_before + 1e-6 &&
      $setup_after >= min($setup_before, $::setup_margin) && (!$within_clocks || [eco_clock_within $inst])} {
    puts [format "eco flavour: %s: %s %s -> %s (%.2f -> %.2f; hold shortfall %.2f -> %.2f ps; worst setup %.1f ps)" \
      $label [$inst getName] $old $new $figure_before $figure_after $shortfall_before $shortfall_after $setup_after]
    incr ::swaps
    set ::shortfall_now $shortfall_after
    set ::setup_now $setup_after
    return 1
  }
  eco_clock_swap $inst $old
  return 0
}

# With OBA_ECO_FLAVOUR_TUNE = 1, the clock arrivals are tuned first (flow/scripts/eco_clock.tcl), by flavour swaps
# on early leaf drivers and on the scan legs' delay cells, none taken out; the hold repair below then mends what the
# new arrivals change.
if {$::env(OBA_ECO_FLAVOUR_TUNE) eq "legs"} {
  eco_clock_tune {slower faster} 0
  eco_report "after the scan legs' tuning"
} elseif {$::env(OBA_ECO_FLAVOUR_TUNE)} {
  eco_clock_tune {slower faster}
  eco_report "after the clock tuning"
}

# setup
proc eco_endpoint_setup { iterm } {
  set path_ends [find_timing_paths -path_delay max -to [eco_clock_iterm_pin $iterm] -group_path_count 1 \
                   -endpoint_path_count 1]
  if {![llength $path_ends]} {
    error "eco flavour: no setup path to [eco_iterm_name $iterm]"
  }
  return [get_property [lindex $path_ends 0] slack]
}
set shortfall_now [eco_hold_shortfall_sum]
set setup_now [eco_worst_setup]
# each domain's window before the swaps, in func and in shift (scan_clk): {clock {corner {earliest latest}}}
set functional_clocks [lsearch -all -inline -not [lmap clock [all_clocks] {get_name $clock}] scan_clk]
set clock_registers [eco_clock_registers $functional_clocks]
set windows [dict merge [eco_clock_windows $clock_registers func] [eco_clock_windows $clock_registers shift]]
set ::clock_limits {}
foreach clock [list {*}$functional_clocks scan_clk] {
  if {![dict exists $windows $clock]} {
    error "eco flavour: no clock window for $clock"
  }
  dict set ::clock_limits $clock [dict get $windows $clock]
  puts "eco flavour: $clock window [dict get $::clock_limits $clock] ps"
}
set tried [dict create]
set setup_misses {}
foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100 \
                    -endpoint_path_count 1] {
  set endpoint [sta::sta_to_db_pin [get_property $path_end endpoint]]
  if {$endpoint eq "NULL"} {
    puts "eco flavour: setup at a port: no cell to swap"
    continue
  }
  lappend setup_misses $endpoint
}
puts [format "eco flavour: setup: %d endpoints under %.1f ps" [llength $setup_misses] $setup_margin]
foreach endpoint $setup_misses {
  set endpoint_name [eco_iterm_name $endpoint]
  set measure [list eco_endpoint_setup $endpoint]
  set path_end [lindex [find_timing_paths -path_delay max -to [eco_clock_iterm_pin $endpoint] -group_path_count 1 \
                          -endpoint_path_count 1] 0]
  set candidates {}
  set capture [$endpoint getInst]
  foreach point [lreverse [get_property $path_end points]] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || [$iterm getInst] eq $capture} {
      continue
    }
    set inst [$iterm getInst]
    if {[lsearch -exact [lmap c $candidates {lindex $c 0}] $inst] < 0} {
      lappend candidates [list $inst faster "setup data"]
    }
  }
  foreach pin_name {CLK} {
    set clock_pin [$capture findITerm $pin_name]
    if {$clock_pin ne "NULL"} {
      set driver [eco_driver_of $clock_pin]
      if {$driver ne "NULL"} {
        lappend candidates [list $driver slower "setup capture clock"]
      }
    }
  }
  foreach candidate $candidates {
    lassign $candidate inst direction label
    if {[eco_endpoint_setup $endpoint] >= $setup_margin} {
      break
    }
    set key "[$inst getName] [[$inst getMaster] getName] $direction"
    if {[dict exists $tried $key]} {
      continue
    }
    dict set tried $key 1
    while {[eco_endpoint_setup $endpoint] < $setup_margin &&
           [eco_try_swap $inst $direction $measure "$label of $endpoint_name" [string match "*clock*" $label]]} {}
  }
}
puts [format "eco flavour: worst setup after the setup swaps %.1f ps" [eco_worst_setup]]

# hold
set setup_now [eco_worst_setup]
for {set round 1} {$round <= 3} {incr round} {
  set shortfalls [eco_hold_shortfalls]
  puts [format "eco flavour: hold round %d: %d endpoints under %.1f ps" $round [llength $shortfalls] $hold_margin]
  if {![llength $shortfalls]} {
    break
  }
  set kept 0
  foreach entry $shortfalls {
    lassign $entry endpoint slack
    set endpoint_name [eco_iterm_name $endpoint]
    if {[eco_endpoint_hold $endpoint] >= $hold_margin} {
      continue
    }
    set measure [list eco_endpoint_hold $endpoint]
    # The worst path to the endpoint, read at once: a path object does not outlive the next timing update.
    set path_end [lindex [find_timing_paths -path_delay min -to [eco_clock_iterm_pin $endpoint] -group_path_count 1 \
                            -endpoint_path_count 1] 0]
    set path_iterms {}
    foreach point [get_property $path_end points] {
      lappend path_iterms [sta::sta_to_db_pin [get_property $point pin]]
    }
    set launch_iterm [sta::sta_to_db_pin [get_property $path_end startpoint]]
    # launch flop and data cells, from the endpoint back, then the clock drivers
    set candidates {}
    set capture [$endpoint getInst]
    foreach iterm [lreverse $path_iterms] {
      if {$iterm eq "NULL" || [$iterm getInst] eq $capture} {
        continue
      }
      set inst [$iterm getInst]
      if {[lsearch -exact [lmap c $candidates {lindex $c 0}] $inst] < 0} {
        lappend candidates [list $inst slower "hold data"]
      }
    }
    if {$launch_iterm ne "NULL"} {
      set clock_pin [[$launch_iterm getInst] findITerm CLK]
      if {$clock_pin ne "NULL"} {
        set driver [eco_driver_of $clock_pin]
        if {$driver ne "NULL"} {
          lappend candidates [list $driver slower "hold launch clock"]
        }
      }
    }
    set clock_pin [$capture findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set driver [eco_driver_of $clock_pin]
      if {$driver ne "NULL"} {
        lappend candidates [list $driver faster "hold capture clock"]
      }
    }
    foreach candidate $candidates {
      lassign $candidate inst direction label
      if {[eco_endpoint_hold $endpoint] >= $hold_margin} {
        break
      }
      set key "[$inst getName] [[$inst getMaster] getName] $direction"
      if {[dict exists $tried $key]} {
        continue
      }
      dict set tried $key 1
      if {[eco_try_swap $inst $direction $measure "$label of $endpoint_name" [string match "*clock*" $label]]} {
        incr kept
      }
    }
  }
  if {!$kept} {
    break
  }
}

# slew
foreach input [eco_slew_violators] {
  set measure [list eco_pin_slew_figure $input]
  set pin [eco_iterm_name $input]
  set driver [eco_driver_of $input]
  if {$driver eq "NULL"} {
    puts "eco flavour: slew at $pin: no driver found"
    continue
  }
  while {[eco_try_swap $driver faster $measure "slew at $pin"]} {}
  set upstream NULL
  set driver_input [$driver findITerm A]
  if {$driver_input ne "NULL"} {
    set upstream [eco_driver_of $driver_input]
  }
  if {$upstream ne "NULL"} {
    while {[eco_try_swap $upstream faster $measure "slew at $pin"]} {}
  }
}
puts "eco flavour: $swaps swaps kept"

# nothing but flavours changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne
      [list [eco_footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]} {
    error "eco flavour: $name changed more than its flavour"
  }
}
if {[llength [$block getInsts]] != [dict size $before_insts]} {
  error "eco flavour: the number of cells changed"
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $before_nets [$net getName]] ||
      [dict get $before_nets [$net getName]] ne [eco_net_pins $net])} {
    error "eco flavour: the pins of net [$net getName] changed"
  }
}

eco_report "after the flavour swaps"
set remaining [eco_hold_shortfalls]
puts [format "eco flavour: %d hold endpoints under %.1f ps, %d slew violators left" [llength $remaining] \
  $hold_margin [llength [eco_slew_violators]]]
foreach entry $remaining {
  lassign $entry iterm slack
  puts [format "eco flavour: left under the hold margin: %s %.2f ps" [eco_iterm_name $iterm] $slack]
}
# The swaps are written as a list and applied to the route stage's database in a session of its own
# (flow/scripts/eco_apply.tcl). This session's extraction re-encodes the routed wires: in run r24 the database that
# it wrote had 17 M2 wire ends whose extension the GDS then lacked (sign-off's gds/wires check), with no swap near
# them.
set stream [open [file join $::env(RESULTS_DIR) 5_4_eco_swaps.txt] w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict get $before_masters $name] ne $master} {
    puts $stream "$name $master"
  }
}
close $stream
