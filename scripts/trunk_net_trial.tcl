# Trial copy of a routed database with the clock trunk's nets renamed as the flow now names them
# (clktrunk_net_N, clktap_net_N), so that its written netlist can be read. Only names change.
# OBA_ODB=in.odb OBA_OUT=out.odb openroad -no_init -exit scripts/trunk_net_trial.tcl
read_db $::env(OBA_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^(clktrunk|clktap)_([0-9]+)$} $name -> kind index]} {
    if {[$block findInst $name] eq "NULL"} {
      error "net $name has no instance of the same name"
    }
    $net rename ${kind}_net_$index
    incr renamed
  }
}
if {$renamed == 0} {
  error "no trunk net found"
}
puts "trunk nets renamed: $renamed"
write_db $::env(OBA_OUT)
