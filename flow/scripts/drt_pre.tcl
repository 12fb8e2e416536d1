# Detailed routing preparation: the router writes its database after each of its passes (drt_iter<N>.odb in
# OBA_DRT_SNAPSHOT_DIR, through its own snapshot setting), so that a route stopped before its end, as by the end of a
# working session, leaves its last finished pass. An incremental route can go on from such a database: the router
# keeps the wires of routed nets in its first three passes and repairs markers from its fourth. The snapshots do not
# change the route (the router writes them from its own data after each pass).
if {![info exists ::env(OBA_DRT_SNAPSHOT_DIR)] || $::env(OBA_DRT_SNAPSHOT_DIR) eq ""} {
  error "drt_pre.tcl: OBA_DRT_SNAPSHOT_DIR is not set"
}
file mkdir $::env(OBA_DRT_SNAPSHOT_DIR)
# a new route starts a new set
foreach old [glob -nocomplain -directory $::env(OBA_DRT_SNAPSHOT_DIR) drt_iter*.odb] {
  file delete $old
}
detailed_route_debug -snapshot_dir $::env(OBA_DRT_SNAPSHOT_DIR)
set_debug_level DRT snapshot 1
puts "detailed routing writes a database after each pass into $::env(OBA_DRT_SNAPSHOT_DIR)"
