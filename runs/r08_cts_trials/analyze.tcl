# trace the clock path to given pins: each stage's cell, location, fanout, arrival
set lib /opt/orfs/flow/platforms/asap7/lib/NLDM
set tag [expr {[info exists ::env(OBA_CORNER)] && $::env(OBA_CORNER) eq "fast" ? "FF" : "SS"}]
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach f [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz \
               SEQ_${vt}_${tag}_nldm_220123.lib SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    read_liberty $lib/asap7sc7p5t_$f
  }
}
foreach m {fakeram_256x64 fakeram_256x128 fakeram7_128x64} { read_liberty $lib/$m.lib }
read_db $::env(OBA_ODB)
set ::clock_tree_built 1
read_sdc /work/main/flow/sdc/oba_flow.sdc
set_propagated_clock [all_clocks]
source /opt/orfs/flow/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set controllers [get_cells {u_clock_core.u_mux.u_cell u_clock_fe.u_mux.u_cell u_clock_reg.u_mux.u_cell}]
set_case_analysis 0 [get_pins -of_objects $controllers -filter "name == A2"]
set_case_analysis 1 [get_pins -of_objects $controllers -filter "name == B2"]
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
proc arr {pinname} {
  set p [get_pins $pinname]
  get_property $p clocks
  set best -1
  set paths [[lindex [$p vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\(clock prop\)} [$path tag]]} continue
    set a [expr {[$path arrival]*1e12}]
    if {$a > $best} {set best $a}
  }
  $paths finish
  return $best
}
proc trace {inst_name pin_name} {
  global block um
  set inst [sta::sta_to_db_inst [get_cells $inst_name]]
  set it [$inst findITerm $pin_name]
  set stages {}
  for {set i 0} {$i < 40} {incr i} {
    set net [$it getNet]
    if {$net eq "NULL"} break
    set drv [$net getFirstOutput]
    set fan [llength [$net getITerms]]
    lassign [$it getAvgXY] ok x y
    if {$drv eq "NULL"} {
      lappend stages [format "  port %-30s -> %s fanout %d" [$net getName] [[$it getInst] getName] $fan]
      break
    }
    set d [$drv getInst]
    lassign [$drv getAvgXY] ok dx dy
    set wl [expr {(abs($dx-$x)+abs($dy-$y))/$um}]
    set inpin [get_full_name [lindex [get_pins -of_objects [get_cells [$d getName]] -filter "direction == input"] 0]]
    set a [arr "[$d getName]/[[$drv getMTerm] getName]"]
    lappend stages [format "  %-45s %-22s (%6.1f,%6.1f) fan %3d  dist-to-next %5.1f um  out-arrival %6.1f" [$d getName] [[$d getMaster] getName] [expr {$dx/$um}] [expr {$dy/$um}] $fan $wl $a]
    set it NULL
    foreach cand {CLK A B1} {
      set t [$d findITerm $cand]
      if {$t ne "NULL" && [$t getNet] ne "NULL"} {
        set n [[$t getNet] getName]
        if {[$t getNet] ne "NULL"} {set it $t; break}
      }
    }
    if {$it eq "NULL"} break
  }
  puts "trace $inst_name/$pin_name arrival [format %.1f [arr $inst_name/$pin_name]]"
  foreach s [lreverse $stages] {puts $s}
}
foreach p $::env(PINS) {
  regexp {^(.*)/([^/]+)$} $p -> i n
  trace $i $n
}
