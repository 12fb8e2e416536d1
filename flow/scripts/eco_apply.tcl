# Flavour ECO, second session: applies the swaps that flow/scripts/eco_flavour.tcl listed (5_4_eco_swaps.txt, one
# "instance master" a line) to the route stage's database as the route stage wrote it (5_3_pre_eco), with no
# extraction in this session, so that the routed wires keep their encoding. Each swap must keep the cell's
# footprint (the SLVT, LVT and RVT flavours are drawn alike but for the implant layers). Writes 5_route.odb and
# 5_route.sdc of this flow variant.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_pre_eco.odb 5_3_pre_eco.sdc
set block [ord::get_db_block]
set list [file join $::env(RESULTS_DIR) 5_4_eco_swaps.txt]
if {![file exists $list]} {
  error "eco apply: no swap list at $list"
}
set stream [open $list]
set lines [split [string trim [read $stream]] "\n"]
close $stream
set applied 0
foreach line $lines {
  if {[string trim $line] eq ""} {
    continue
  }
  # Fields are split at white space and taken as written: an instance name keeps the backslashes of its escaped
  # brackets, as the database holds it, which reading the line as a Tcl list would drop.
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 2} {
    error "eco apply: unread line in $list: $line"
  }
  lassign $fields name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco apply: no instance $name"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco apply: no master $master_name"
  }
  set old [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(SL|L|R)$} $old {} old_stem
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name {} new_stem
  if {$old_stem ne $new_stem} {
    error "eco apply: $name from $old to $master_name changes its footprint"
  }
  set location [$inst getLocation]
  if {![$inst swapMaster $master]} {
    error "eco apply: $name could not take $master_name"
  }
  if {[$inst getLocation] ne $location} {
    error "eco apply: $name moved"
  }
  puts "eco apply: $name $old -> $master_name"
  incr applied
}
puts "eco apply: $applied swaps applied"
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force [file join $::env(RESULTS_DIR) 5_3_pre_eco.sdc] [file join $::env(RESULTS_DIR) 5_route.sdc]
