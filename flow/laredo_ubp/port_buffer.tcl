# Port buffer

# Put a buffer between a port and the cells on its net, beside the port's
# pin. Legalization follows.
proc buffer_port {bterm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set name [string map {[ _ ] ""} [$bterm getName]]
  set port_net [$bterm getNet]
  set inst [odb::dbInst_create $block $master ${name}_port_buffer]
  set new_net [odb::dbNet_create $block ${name}_port_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$port_net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
      $iterm disconnect
      $iterm connect $new_net
    }
    [$inst findITerm A] connect $port_net
    [$inst findITerm X] connect $new_net
  } else {
    $bterm connect $new_net
    [$inst findITerm A] connect $port_net
    [$inst findITerm X] connect $new_net
  }

  # place it inside the core next to the pin; legalization follows
  set core [$block getCoreArea]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
