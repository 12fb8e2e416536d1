# design clock gates to a stronger SLVT gate before the build
set master [[ord::get_db] findMaster $::env(ICG_MASTER)]
set n 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clock_* [$inst getName]]} {
    $inst swapMaster $master
    incr n
  }
}
puts "clock gates to $::env(ICG_MASTER): $n"
