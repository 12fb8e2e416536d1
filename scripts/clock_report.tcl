# Clock insertion delay and skew per domain at one corner (OBA_CORNER), in func and shift; exits 1 on a miss

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Latest arrival of each clock's rising edge at a pin, in ps. Data arrivals are left out: the test inputs'
# set_max_delay reaches clock pins through the multiplexers and gates.
proc clock_arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      continue
    }
    set arrival [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    if {![dict exists $found $clock] || $arrival > [dict get $found $clock]} {
      dict set found $clock $arrival
    }
  }
  $paths finish
  return $found
}

# Clock pins by the clock that reaches them, in three groups: the registers behind the controllers (every scan
# flop in shift), the controllers' own flops, and the SRAMs, which are clocked early on purpose. Clock gates are
# left out.
proc arrivals {scan_only} {
  set found {registers {} controllers {} srams {} unclocked {}}
  set pins [all_registers -clock_pins]
  lappend pins {*}[get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
  foreach pin [lsort -unique $pins] {
    set master [[[$pin instance] cell] name]
    set name [get_full_name $pin]
    if {[string match ICG* $master]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      continue
    }
    if {[llength $clocks] > 1} {
      error "$name is reached by [llength $clocks] clocks"
    }
    if {[string match fakeram* $master]} {
      set group srams
    } elseif {[string match u_clock_* $name]} {
      set group controllers
    } elseif {!$scan_only || [string match SDF* $master]} {
      set group registers
    } else {
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    set times [clock_arrivals $pin]
    if {[dict exists $times $clock]} {
      set arrival [dict get $times $clock]
    } else {
      set group unclocked
      set arrival {}
    }
    dict update found $group members {
      dict lappend members $clock [list $name $arrival]
    }
  }
  return $found
}

# One line per domain with PASS or MISS; returns the number of misses.
proc judge {mode corner domains found} {
  set registers [dict get $found registers]
  set misses 0
  foreach domain $domains {
    if {[dict exists $found unclocked $domain]} {
      set pins [dict get $found unclocked $domain]
      puts [format "%-5s %-4s %-8s %d clock pins without a rising arrival, such as %s  MISS" \
        $mode $corner $domain [llength $pins] [lindex $pins 0 0]]
      incr misses
    }
    if {![dict exists $registers $domain]} {
      puts [format "%-5s %-4s %-8s no register reached  MISS" $mode $corner $domain]
      incr misses
      continue
    }
    set times [lsort -real -index 1 [dict get $registers $domain]]
    lassign [lindex $times 0] first_pin first
    lassign [lindex $times end] last_pin last
    set skew [expr {$last - $first}]
    set insertion_verdict [expr {$last <= $::insertion_limit ? "PASS" : "MISS"}]
    set skew_verdict [expr {$skew <= $::skew_limit ? "PASS" : "MISS"}]
    incr misses [expr {($insertion_verdict eq "MISS") + ($skew_verdict eq "MISS")}]
    puts [format "%-5s %-4s %-8s registers %5d  insertion %6.1f ps (limit %g) %s  skew %5.1f ps (limit %g) %s" \
      $mode $corner $domain [llength $times] $last $::insertion_limit $insertion_verdict $skew $::skew_limit $skew_verdict]
    puts [format "      earliest %6.1f ps %s" $first $first_pin]
    puts [format "      latest   %6.1f ps %s" $last $last_pin]
    foreach group {controllers srams} label {"controller flops" SRAMs} {
      if {[dict exists $found $group $domain]} {
        set group_times [lsort -real -index 1 [dict get $found $group $domain]]
        puts [format "      %s %d, clocked %.1f to %.1f ps" $label [llength $group_times] \
          [lindex $group_times 0 1] [lindex $group_times end 1]]
      }
    }
  }
  return $misses
}

set status [catch {
  set corner [setting OBA_CORNER slow]
  set ::insertion_limit [setting OBA_INSERTION_LIMIT_PS 350]
  set ::skew_limit [setting OBA_SKEW_LIMIT_PS 80]
  set library_dir [setting OBA_LIB_DIR /opt/orfs/flow/platforms/asap7/lib/NLDM]
  set corner_tag [dict get {slow SS fast FF} $corner]

  # libraries of the corner
  suppress_message STA 1212
  foreach vt {RVT LVT SLVT} {
    foreach file [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
                    OA_${vt}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
                    SEQ_${vt}_${corner_tag}_nldm_220123.lib] {
      read_liberty $library_dir/asap7sc7p5t_$file
    }
  }
  # The fakeram views have one corner only.
  foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64} {
    read_liberty $library_dir/$macro.lib
  }

  # design, constraints and parasitics
  read_db $env(OBA_ODB)

  # planted fault for the check's own test
  # OBA_WEAKEN_LEAF names a controller: the first buffer below its gate that drives only registers becomes the
  # weakest buffer of the kit, which must show as a skew miss in that domain.
  set weakened [setting OBA_WEAKEN_LEAF ""]
  if {$weakened ne ""} {
    set block [ord::get_db_block]
    set nets [list [[[$block findInst $weakened.u_gate.u_cell] findITerm GCLK] getNet]]
    set leaf NULL
    while {[llength $nets] && $leaf eq "NULL"} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        # the tree builder's dummy loads (clkload*) drive nothing
        set output [[$inst getFirstOutput] getNet]
        if {$output eq "NULL"} {
          continue
        }
        set registers 0
        set others 0
        foreach sink [$output getITerms] {
          if {![$sink isInputSignal]} {
            continue
          }
          if {[regexp {^(DFF|SDF)} [[[$sink getInst] getMaster] getName]]} {
            incr registers
          } else {
            incr others
          }
        }
        if {$registers > 0 && $others == 0} {
          set leaf $inst
          break
        }
        lappend nets $output
      }
    }
    if {$leaf eq "NULL"} {
      error "no leaf buffer found below $weakened"
    }
    $leaf swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
    puts "planted fault: leaf buffer [$leaf getName] of $weakened swapped to HB1xp67_ASAP7_75t_R"
  }

  set ::clock_tree_built 1
  read_sdc [setting OBA_SDC flow/sdc/oba_flow.sdc]
  set_propagated_clock [all_clocks]
  # Parasitics extracted from the routed layout where a SPEF is given, else the placement estimate with clock
  # wires on M5.
  set spef [setting OBA_SPEF ""]
  if {$spef ne ""} {
    read_spef $spef
  } else {
    source [file join $library_dir .. .. setRC.tcl]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }

  set controllers [get_cells {u_clock_core.u_mux.u_cell u_clock_fe.u_mux.u_cell u_clock_reg.u_mux.u_cell}]
  if {[llength $controllers] != 3} {
    error "found [llength $controllers] of the three controller multiplexers"
  }
  set misses 0

  # The modes are set on the controllers' multiplexers, not on the ports. test_mode 0 holds the controllers' gate
  # enables at 1, and scan_en 1 the test enables of the design's gates, and OpenSTA passes no rising edge through
  # a gate whose enable is held at 1.
  set scan_legs [get_pins -of_objects $controllers -filter "name == A2"]
  set functional_legs [get_pins -of_objects $controllers -filter "name == B2"]

  # func
  set_case_analysis 0 $scan_legs
  set_case_analysis 1 $functional_legs
  incr misses [judge func $corner {clk_core clk_fe clk_reg} [arrivals 0]]

  # shift
  set_case_analysis 1 $scan_legs
  set_case_analysis 0 $functional_legs
  incr misses [judge shift $corner {scan_clk} [arrivals 1]]

  set misses
} result]

# A report that cannot be made fails.
if {$status} {
  puts "clock report failed: $result"
  exit 2
}
puts [expr {$result ? "clock report: $result misses" : "clock report: all within limits"}]
exit [expr {$result ? 1 : 0}]
