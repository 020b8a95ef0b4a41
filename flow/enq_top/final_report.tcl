# The notch of the L-shaped die is held by system obstructions, which odb refuses to delete,
# and the flow's final report deletes every obstruction before it writes the DEF. Those are
# left in place.
if {[info commands ::flow_obstruction_destroy] eq ""} {
  rename odb::dbObstruction_destroy ::flow_obstruction_destroy
  proc odb::dbObstruction_destroy {obstruction} {
    if {![$obstruction isSystemReserved]} {
      ::flow_obstruction_destroy $obstruction
    }
  }
}
