# ============================================================================
# port_buffer.tcl  Buffer beside a scan chain port
# ============================================================================

# A port buffer beside the pin. buffer_ports leaves out ports that are tied
# or unread in the RTL, as the chain ports are, and sign-off wants a buffer
# at every port that switches.
proc port_buffer {bterm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master ${name}buffer]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}
