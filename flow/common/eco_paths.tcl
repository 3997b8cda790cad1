# The data path of a timing path, for the routed engine's ECO stages.
# OpenSTA gives a path's pins endpoint first; with propagated clocks the
# launching clock's network follows the launching register, back to the
# clock port. eco_data_path_pins returns the pins from the endpoint's driver
# back to the launching register's output or the input port, endpoint
# first, with both ends left out, so that the launching clock's cells are
# never taken for data cells.

# a pin of a register, clock gate, latch, memory or tile, or a port
proc eco_sequential {pin} {
  if {[get_property $pin is_port]} {
    return 1
  }
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return 1
  }
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell eq ""} {
    return 1
  }
  return [regexp {^(SDF|DFF|DLL|ICG|fakeram|spgemm_tile)} [get_property $lib_cell name]]
}

proc eco_data_path_pins {path_end} {
  set pins [[$path_end path] pins]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  if {[get_full_name [lindex $pins end]] eq $endpoint} {
    set pins [lreverse $pins]
  }
  if {[get_full_name [lindex $pins 0]] ne $endpoint} {
    error "ECO: the path's pins do not end at its endpoint $endpoint."
  }
  set data {}
  foreach pin [lrange $pins 1 end] {
    if {[eco_sequential $pin]} {
      return $data
    }
    lappend data $pin
  }
  error "ECO: the path to $endpoint has no launching register or port."
}

# whether the path is launched at an input port
proc eco_port_launched {path_end} {
  return [get_property [get_property $path_end startpoint] is_port]
}
