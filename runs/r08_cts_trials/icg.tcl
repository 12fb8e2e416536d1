source /work/main/build/cts_explore/analyze_head.tcl
# per clock gate: clock arrival, latest and earliest register below it (odb walk through buffers)
proc below {net} {
  set out {}
  set nets [list $net]
  while {[llength $nets]} {
    set n [lindex $nets 0]; set nets [lrange $nets 1 end]
    foreach it [$n getITerms] {
      if {![$it isInputSignal]} continue
      set inst [$it getInst]
      set m [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $m]} { set o [[$inst getFirstOutput] getNet]; if {$o ne "NULL"} {lappend nets $o} } \
      elseif {[string match SDF* $m] || [string match DFF* $m]} { lappend out "[$inst getName]/CLK" }
    }
  }
  return $out
}
set rows {}
foreach icg [get_cells -filter "ref_name =~ ICG*"] {
  set name [get_full_name $icg]
  if {[string match u_clock_* $name]} continue
  set inst [sta::sta_to_db_inst $icg]
  set ck [arr $name/CLK]
  set regs [below [[$inst findITerm GCLK] getNet]]
  set lo 1e9; set hi -1; set n 0
  foreach r $regs {
    set a [arr [string map {\\ {}} $r]]
    if {$a < 0} continue
    incr n
    if {$a < $lo} {set lo $a}; if {$a > $hi} {set hi $a}
  }
  lassign [$inst getLocation] x y
  lappend rows [list $name $ck $lo $hi $n [expr {$x/1000.0}] [expr {$y/1000.0}]]
}
foreach r [lsort -real -decreasing -index 3 $rows] { puts [format "ICG %-30s clk %6.1f regs %6.1f..%6.1f n=%d at (%.0f,%.0f)" {*}$r] }
