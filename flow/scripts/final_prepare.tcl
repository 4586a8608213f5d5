# notch obstructions
# The L-shaped die gives the notch an obstruction on every layer, reserved by the database, and the stock
# report deletes every obstruction before the DEF is written, which stops it with ODB-1111. Those are kept.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy { obstruction } {
  if { ![$obstruction isSystemReserved] } {
    odb::dbObstruction_destroy_any $obstruction
  }
}
