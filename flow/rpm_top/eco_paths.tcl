# Path repair at a group of ports of the routed top, shared by the ECO scripts. Each endpoint is
# found from the ports and its worst path, never from a list of cells, so a script runs unchanged
# on a new start database.

# PORT PATHS
# One path to each endpoint: from an input port to its port register, or from an output register
# to its port.
proc port_slacks { inputs outputs corner delay } {
  set result [dict create]
  foreach through [list [list -from $inputs] [list -to $outputs]] {
    foreach path [find_timing_paths {*}$through -path_delay $delay -corner $corner -group_path_count 5000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      dict set result [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
  }
  return $result
}

proc endpoint_path { endpoint corner delay } {
  set object [get_pins -quiet $endpoint]
  if { $object == "" } {
    set object [get_ports $endpoint]
  }
  return [lindex [find_timing_paths -to $object -path_delay $delay -corner $corner] 0]
}

proc endpoint_slack { endpoint corner delay } {
  return [get_property [endpoint_path $endpoint $corner $delay] slack]
}

proc worst_slack_of { slacks } {
  set worst ""
  dict for {endpoint slack} $slacks {
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# SHIFT-MODE HOLD
# Shift mode times the same data paths against the scan clock's tree. The edits change only data
# paths, so each endpoint's hold in shift mode stays a fixed offset from its hold in functional mode.
proc measure_shift_offsets { inputs outputs func_sdc } {
  use_mode $::env(TOP_SHIFT_SDC_FILE)
  set shift_hold [port_slacks $inputs $outputs fast min]
  use_mode $func_sdc
  set func_hold [port_slacks $inputs $outputs fast min]
  set ::shift_offset [dict create]
  dict for {endpoint slack} $func_hold {
    set offset 0.0
    if { [dict exists $shift_hold $endpoint] } {
      set offset [expr { max(0.0, $slack - [dict get $shift_hold $endpoint]) }]
    }
    dict set ::shift_offset $endpoint $offset
  }
}

proc worst_hold { endpoint } {
  return [expr { [endpoint_slack $endpoint fast min] - [dict get $::shift_offset $endpoint] }]
}

# FLAVOUR SWAPS
# An LVT buffer here is about 10 ps faster at SS and 2.6 ps faster at FF, so setup gains four times
# what hold loses. Registers keep their flavour, so that no clock leaf sees a new load.
proc swap_candidates { endpoint } {
  set cells {}
  foreach point [get_property [endpoint_path $endpoint slow max] points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] == "output" } {
      set cell [get_cells -quiet -of_objects $pin]
      if { $cell != "" && [regexp {^(BUF|INV|AND|OR|NAND|NOR|AO|OA|XOR|XNOR).*_R$} [get_property $cell ref_name]] } {
        lappend cells $cell
      }
    }
  }
  return [lreverse $cells]
}

# HOLD BUFFERS
# A buffer's share of hold is its delay on the fast path. Only buffers of the hold repair with one
# load are taken out.
proc removal_candidates { endpoint } {
  set cells {}
  set previous ""
  foreach point [get_property [endpoint_path $endpoint fast min] points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { [get_property $pin direction] == "output" && $previous != "" } {
      set cell [get_cells -quiet -of_objects $pin]
      set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
      if { $cell != "" && [regexp {^hold} [get_full_name $cell]] && [regexp {^BUFx} [get_property $cell ref_name]] &&
           [$net getITermCount] + [$net getBTermCount] == 2 } {
        lappend cells [list [get_full_name $cell] [expr { $arrival - $previous }]]
      }
    }
    set previous $arrival
  }
  return [lreverse $cells]
}

# BUFFER SIZES
# A smaller buffer in a hold chain trades setup against hold at about 2.4 to 1, the same as a removal,
# but in steps of a few picoseconds.
set buffer_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
proc resize_candidates { endpoint } {
  set cells {}
  foreach point [get_property [endpoint_path $endpoint slow max] points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] == "output" } {
      set cell [get_cells -quiet -of_objects $pin]
      if { $cell != "" && [lsearch $::buffer_sizes [get_property $cell ref_name]] >= 0 } {
        lappend cells $cell
      }
    }
  }
  return $cells
}

# REPAIR
# Each endpoint under the setup target gets, in the order given: the cells of its worst path swapped
# from RVT to LVT from the port register outwards (swap), the hold buffers nearest the register taken
# out (remove), and the buffers of the path resized (resize), while hold at FF in either mode keeps its
# target. The edits add up in ::eco_swapped, ::eco_removed, ::eco_resized and ::eco_rerouted.
set eco_swapped [dict create]
set eco_removed [dict create]
set eco_resized [dict create]
set eco_rerouted {}
proc swap_step { endpoint slack setup_target hold_target } {
  foreach cell [swap_candidates $endpoint] {
    if { $slack >= $setup_target } {
      break
    }
    set master [get_property $cell ref_name]
    regsub {_R$} $master _L faster
    replace_cell $cell $faster
    if { [worst_hold $endpoint] < $hold_target } {
      replace_cell $cell $master
      break
    }
    dict set ::eco_swapped [get_full_name $cell] [list $master $faster]
    set slack [endpoint_slack $endpoint slow max]
  }
  return $slack
}

proc remove_step { endpoint slack setup_target hold_target } {
  foreach candidate [removal_candidates $endpoint] {
    if { $slack >= $setup_target } {
      break
    }
    lassign $candidate name delay
    if { [worst_hold $endpoint] - $delay < $hold_target + 2 } {
      break
    }
    dict set ::eco_removed $name [get_property [get_cells $name] ref_name]
    foreach pin [get_pins $name/*] {
      lappend ::eco_rerouted [get_full_name [get_nets -of_objects $pin]]
    }
    remove_buffers [list $name]
    set slack [endpoint_slack $endpoint slow max]
  }
  return $slack
}

proc resize_step { endpoint slack setup_target hold_target } {
  while { $slack < $setup_target } {
    set best ""
    foreach cell [resize_candidates $endpoint] {
      set master [get_property $cell ref_name]
      foreach size $::buffer_sizes {
        if { $size == $master } {
          continue
        }
        replace_cell $cell $size
        set gain [expr { [endpoint_slack $endpoint slow max] - $slack }]
        if { $gain > 0.5 && [worst_hold $endpoint] >= $hold_target && ($best == "" || $gain > [lindex $best 2]) } {
          set best [list $cell $size $gain $master]
        }
        replace_cell $cell $master
      }
    }
    if { $best == "" } {
      break
    }
    lassign $best cell size gain master
    replace_cell $cell $size
    if { ![dict exists $::eco_resized [get_full_name $cell]] } {
      dict set ::eco_resized [get_full_name $cell] $master
    }
    set slack [endpoint_slack $endpoint slow max]
  }
  return $slack
}

proc repair_port_paths { setup setup_target hold_target { order {swap remove resize} } } {
  set short {}
  dict for {endpoint slack} $setup {
    foreach step $order {
      if { $slack >= $setup_target } {
        break
      }
      set slack [${step}_step $endpoint $slack $setup_target $hold_target]
    }
    if { $slack < $setup_target } {
      lappend short $endpoint
      utl::warn FLW 750 [format "%s: setup %.1f ps after the edits, hold %.1f ps" $endpoint $slack \
        [worst_hold $endpoint]]
    }
  }
  utl::info FLW 751 [format "%d cells swapped to LVT, %d hold buffers removed, %d buffers resized; %d endpoints under the setup target" \
    [dict size $::eco_swapped] [dict size $::eco_removed] [dict size $::eco_resized] [llength $short]]
  return $short
}

# PORT SLACK ON THE BUDGETS' REFERENCE
# The repair reads each port path as the constraints give it: against the clock pin of the register that
# at_mean_arrival names, which this timer times as a clock path, at its late arrival for an input's setup
# and at its early arrival, with CRPR, for an output's. Both lie on the safe side of the sign-off's reading
# of the same constraints. The specification counts the budgets from the mean arrival itself, and this
# reads the same port paths against it (scripts/port_reference.tcl): setup at the slow corner's mean, hold
# at the fast corner's. The constraints of func_sdc are read again afterwards.
source scripts/port_reference.tcl
proc reference_port_slacks { inputs outputs func_sdc } {
  port_reference_set [port_reference_budgets] slow fast
  set setup [worst_slack_of [port_slacks $inputs $outputs slow max]]
  set hold [worst_slack_of [port_slacks $inputs $outputs fast min]]
  use_mode $func_sdc
  return [list $setup $hold]
}

# PLACEMENT
# Only the named cells are legalised, where they stand, with every other cell locked.
proc legalise_cells { names } {
  set block [ord::get_db_block]
  set moving [dict create]
  foreach name $names {
    dict set moving $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $moving [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source $::env(TOP_REGIONS_TCL)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ROUTING
# Each named net loses its wires and is routed again, with the rest of the top as it stands.
proc route_again { nets } {
  set block [ord::get_db_block]
  set rerouted 0
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if { $net != "NULL" } {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  utl::info FLW 753 "$rerouted nets to route again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(ECO_RESULTS)/eco_route_drc.rpt -verbose 1
}

proc signal_nets_of { names } {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

# PARASITICS
proc extract_and_read { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# CHECK
# The whole top in both modes, at both corners.
proc report_modes { func_sdc } {
  foreach sdc [list $func_sdc $::env(TOP_SHIFT_SDC_FILE)] {
    use_mode $sdc
    foreach corner {slow fast} {
      foreach delay {max min} {
        utl::info FLW 752 [format "%s %s %s: worst slack %.1f ps" [file tail $sdc] $corner $delay \
          [worst_slack -corner $corner -$delay]]
      }
    }
  }
  use_mode $func_sdc
  report_check_types -max_slew -max_capacitance -violators
}

proc record_edits { file } {
  set record [open $file w]
  dict for {name masters} $::eco_swapped {
    puts $record "swapped $name [lindex $masters 0] [lindex $masters 1]"
  }
  dict for {name master} $::eco_removed {
    puts $record "removed $name $master"
  }
  dict for {name master} $::eco_resized {
    puts $record "resized $name $master [get_property [get_cells $name] ref_name]"
  }
  return $record
}
