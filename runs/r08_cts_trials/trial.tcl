# One clock tree trial on a copy of the placed block
# env: TRIAL (name), CTS_EXTRA (clock_tree_synthesis arguments), PRE_EXTRA / POST_EXTRA (tcl files, optional)
set dir /work/main/build/cts_explore
set lib /opt/orfs/flow/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach f [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
               SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $lib/asap7sc7p5t_$f
  }
}
foreach m {fakeram_256x64 fakeram_256x128 fakeram7_128x64} { read_liberty $lib/$m.lib }
read_db $dir/input/3_place.odb
read_sdc $dir/input/3_place.sdc
source /opt/orfs/flow/platforms/asap7/setRC.tcl
set ::env(OBA_CLOCK_CONTROLLERS) {u_clock_core u_clock_fe u_clock_reg}
set ::env(CTS_BUF_LIST) BUFx12_ASAP7_75t_SL
if {[info exists ::env(SRAM_BUF)]} { set ::env(CTS_BUF_LIST) $::env(SRAM_BUF) }
source $dir/hooks/pre_noscan.tcl
if {[info exists ::env(PRE_EXTRA)] && $::env(PRE_EXTRA) ne ""} { source $::env(PRE_EXTRA) }
repair_clock_inverters
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set args [list -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL]
if {[info exists ::env(CTS_ARGS)]} { set args $::env(CTS_ARGS) }
puts "TRIAL $::env(TRIAL): clock_tree_synthesis $args"
set t0 [clock seconds]
clock_tree_synthesis {*}$args
puts "TRIAL cts took [expr {[clock seconds]-$t0}] s"
estimate_parasitics -placement
detailed_placement
source $dir/hooks/post_sram.tcl
if {[info exists ::env(POST_EXTRA)] && $::env(POST_EXTRA) ne ""} { source $::env(POST_EXTRA) }
set nbuf 0
foreach inst [[ord::get_db_block] getInsts] {
  set n [$inst getName]
  if {[string match clkbuf_* $n] || [string match clkload* $n] || [string match delaybuf* $n] || [string match *clone* $n]} { incr nbuf }
}
puts "TRIAL clock cells: $nbuf"
write_db $dir/trials/$::env(TRIAL).odb
