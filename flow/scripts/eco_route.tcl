# ECO on the routed block: the detailed route of the nets that the edit session (flow/scripts/eco.tcl) took the
# wires off (listed in 5_4_eco_nets.txt), fill, and the timing report on parasitics extracted from the result.
# Writes 5_route.odb and 5_route.sdc of this flow variant, from which the final stages run as usual.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
source $::env(OBA_FLOW)/scripts/eco_lib.tcl

if {![grt::have_routes]} {
  error "eco route: the edit session's database holds no global routing guides"
}
set list [file join $::env(RESULTS_DIR) 5_4_eco_nets.txt]
if {![file exists $list]} {
  error "eco route: no list of the nets to route at $list"
}
set stream [open $list]
set names [split [string trim [read $stream]] "\n"]
close $stream
set unrouted 0
foreach name $names {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: the listed net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco route: the listed net $name still has its wires"
  }
  incr unrouted
}
puts "eco route: $unrouted nets without wires to route"

# Should the router stop on pins without access point, the nets around those pins' cells lose their wires as well
# and the route runs again, at most OBA_ECO_ROUTE_TRIES times in all. The router reports such pins from its workers
# and stops only when their batch ends, so one try can name several; they are read from this session's log, since
# the error carries only its number. The database keeps the escapes that the log shows.
proc eco_pins_without_access {} {
  set log [file join $::env(LOG_DIR) 5_5_eco_route.log]
  if {![file exists $log]} {
    error "eco route: no log at $log to read the pins without access point from"
  }
  set file [open $log]
  set text [read $file]
  close $file
  set pins {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}
if {$unrouted > 0} {
  eco_index_cells $block
  set route_args [list -droute_end_iter $::env(OBA_ECO_ROUTE_END_ITERATION) -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set seen {}
  for {set try 1} {1} {incr try} {
    if {![catch {detailed_route {*}$route_args} message]} {
      break
    }
    set pins {}
    foreach pin [eco_pins_without_access] {
      if {$pin ni $seen} {
        lappend pins $pin
      }
    }
    if {![llength $pins] || $try >= $::env(OBA_ECO_ROUTE_TRIES)} {
      error "eco route: detailed routing stopped ($message) after $try tries; pins without access point: $seen $pins"
    }
    set dirty [dict create]
    foreach pin $pins {
      lappend seen $pin
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} {
        error "eco route: no instance for the pin $pin"
      }
      set dirty [dict merge $dirty [eco_nets_around $inst]]
    }
    puts "eco route: try $try stopped on [llength $pins] pins without access point ($pins);\
      [dict size $dirty] nets around them lose their wires"
    global_route -start_incremental
    eco_destroy_wires $dirty
    global_route -end_incremental
  }
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }
}
filler_placement $::env(FILL_CELLS)
source $::env(OBA_FLOW)/scripts/supplies.tcl
check_placement

eco_extract eco_after
eco_report "after repair"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
