# PINS OF THE BASE
# A speed grade keeps the base's pins, so that the chip's routing to the block does not change: each pin is
# placed at the centre, on the layer and with the shape that the base's committed pin order and abstract give
# (TOP_BASE_PIN_ORDER, TOP_BASE_LEF). The flow's pin placer then stays out (FOOTPRINT_TCL). A pin that either
# file lacks, or a line that is not read, stops the floorplan.
proc read_base_shapes { path } {
  set shapes {}
  set pin ""
  set stream [open $path r]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*PIN\s+(\S+)} $line -> name] } {
      set pin $name
    } elseif { $pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1] } {
      dict lappend shapes $pin [list [expr { $x1 - $x0 }] [expr { $y1 - $y0 }]]
    } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin } {
      set pin ""
    }
  }
  close $stream
  return $shapes
}

set shapes [read_base_shapes $::env(TOP_BASE_LEF)]
set placed 0
set stream [open $::env(TOP_BASE_PIN_ORDER) r]
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s*(#|$)} $line] } {
    continue
  }
  if { [llength $line] != 7 } {
    error "base_pins: line not read: $line"
  }
  lassign $line name direction edge layer x y bit
  # The supply pins, on several layers, come from the power grid.
  if { [string first , $layer] >= 0 } {
    continue
  }
  if { ![dict exists $shapes $name] || [llength [dict get $shapes $name]] != 1 } {
    error "base_pins: $name has no single shape in $::env(TOP_BASE_LEF)"
  }
  if { [get_ports -quiet $name] eq "" } {
    error "base_pins: $name is no port of the design"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [lindex [dict get $shapes $name] 0]
  incr placed
}
close $stream
set ports [llength [get_ports *]]
if { $placed != $ports } {
  error "base_pins: placed $placed pins of $ports ports"
}
utl::info FLW 740 "Placed the $placed pins of the base from $::env(TOP_BASE_PIN_ORDER)"
