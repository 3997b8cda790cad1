# Removes the wires of every signal net of the block, so that the detailed
# router lays them all again; returns how many nets had wires. The ECO stage
# and the legalization stage both use it: the router's incremental mode
# crashed on routed databases here.
proc destroy_signal_wires {block} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}
