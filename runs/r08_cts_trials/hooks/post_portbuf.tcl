# remove the buffers the builder puts between each clock port and its controller (mux + controller flops)
set block [ord::get_db_block]
foreach port {clk_core clk_fe clk_reg scan_clk} {
  set bterm [$block findBTerm $port]
  set root [$bterm getNet]
  set buffers {}
  set sinks {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]; set nets [lrange $nets 1 end]
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} continue
      set inst [$it getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![string match u_clock_* [$inst getName]]} {
        lappend buffers $inst
        lappend nets [[$inst getFirstOutput] getNet]
      } else {
        lappend sinks $it
      }
    }
  }
  foreach it $sinks {
    if {[$it getNet] ne $root} { $it disconnect; $it connect $root }
  }
  foreach b $buffers {
    set out [[$b getFirstOutput] getNet]
    odb::dbInst_destroy $b
    if {$out ne "NULL" && $out ne $root && [$out getITermCount] == 0} { odb::dbNet_destroy $out }
  }
  puts "port $port: removed [llength $buffers] buffers, [llength $sinks] sinks now on the port net"
}
