# Global routing preparation: layer adjustments (the share of each layer's tracks kept back)
# M2 and M3 carry the cells' pin access; the wires that global routing would put there go up to M4 to M7 instead.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# The tree builder's root nets route without its double-spacing rule; the trunk keeps its own. With the rule, run
# r23's global routing left single gcells at clock gates' root nets far over capacity and dropped the rule one net
# per 30-iteration round, still overflowing after an hour.
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
    $net setNonDefaultRule NULL
    incr dropped
  }
}
puts "Tree root nets without the builder's spacing rule: $dropped"
