source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)
source flow/rpm_top/modes.tcl
set block [ord::get_db_block]

# PARASITICS
# The routed wires of the signed-off top. A threshold swap keeps the cell's footprint and wires. The
# few nets of removed or resized buffers keep their old wires until they are routed again, and the
# whole top is timed once more on wires extracted after routing.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RESULTS)/6_final_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_RESULTS)/6_final_before.spef
}

# LOOKUP PATHS
# One path to each lookup endpoint: from an input port to its port register, or from an output
# register to its port.
set lookup_inputs [get_ports {lk_req_valid* lk_req_addr* lk_req_id*}]
set lookup_outputs [get_ports {lk_req_ready* lk_rsp_valid* lk_rsp_id* lk_rsp_present*}]
proc lookup_slacks { corner delay } {
  set result [dict create]
  foreach through [list [list -from $::lookup_inputs] [list -to $::lookup_outputs]] {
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

# SHIFT-MODE HOLD
# Shift mode times the same data paths against the scan clock's tree. The edits change only data
# paths, so each endpoint's hold in shift mode stays a fixed offset from its hold in functional mode.
use_mode $::env(TOP_SHIFT_SDC_FILE)
set shift_hold [lookup_slacks fast min]
use_mode $::env(ECO_SDC_FILE)
set func_hold [lookup_slacks fast min]
set setup [lookup_slacks slow max]
set shift_offset [dict create]
dict for {endpoint slack} $func_hold {
  dict set shift_offset $endpoint [expr { max(0.0, $slack - [dict get $shift_hold $endpoint]) }]
}
proc worst_hold { endpoint } {
  return [expr { [endpoint_slack $endpoint fast min] - [dict get $::shift_offset $endpoint] }]
}

# FLAVOUR SWAPS
# Each lookup endpoint under the setup target gets the cells of its worst path swapped from RVT to LVT,
# one at a time from the port register outwards, until setup meets the target. An LVT buffer here is
# about 10 ps faster at SS and 2.6 ps faster at FF, so setup gains four times what hold loses. A swap
# that would take hold at FF in either mode under its target is undone, and the endpoint stops there.
# Registers keep their flavour, so that no clock leaf sees a new load.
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
# Where every cell is LVT and setup still misses, hold buffers come out of the path, nearest the port
# register first, while hold at FF keeps its target with 2 ps in hand for the changed wires. A buffer's
# share of hold is its delay on the fast path.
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
# Last, each buffer of the path may take another LVT size, the one that gains most setup while hold keeps
# its target. A smaller buffer in a hold chain trades setup against hold at about 2.4 to 1, the same
# as a removal, but in steps of a few picoseconds.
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

set setup_target $::env(ECO_SETUP_TARGET)
set hold_target $::env(ECO_HOLD_TARGET)
set swapped [dict create]
set removed [dict create]
set resized [dict create]
set short {}
global_route -start_incremental
set rerouted_nets {}
dict for {endpoint slack} $setup {
  if { $slack >= $setup_target } {
    continue
  }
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
    dict set swapped [get_full_name $cell] [list $master $faster]
    set slack [endpoint_slack $endpoint slow max]
  }
  foreach candidate [removal_candidates $endpoint] {
    if { $slack >= $setup_target } {
      break
    }
    lassign $candidate name delay
    if { [worst_hold $endpoint] - $delay < $hold_target + 2 } {
      break
    }
    dict set removed $name [get_property [get_cells $name] ref_name]
    foreach pin [get_pins $name/*] {
      lappend rerouted_nets [get_full_name [get_nets -of_objects $pin]]
    }
    remove_buffers [list $name]
    set slack [endpoint_slack $endpoint slow max]
  }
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
    if { ![dict exists $resized [get_full_name $cell]] } {
      dict set resized [get_full_name $cell] $master
    }
    set slack [endpoint_slack $endpoint slow max]
  }
  if { $slack < $setup_target } {
    lappend short $endpoint
    utl::warn FLW 750 [format "%s: setup %.1f ps after the edits, hold %.1f ps" $endpoint $slack \
      [worst_hold $endpoint]]
  }
}
utl::info FLW 751 [format "%d cells swapped to LVT, %d hold buffers removed, %d buffers resized; %d lookup endpoints under the setup target" \
  [dict size $swapped] [dict size $removed] [dict size $resized] [llength $short]]

# PLACEMENT
# A buffer that changed size is legalised where it stands, with every other cell locked.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $resized [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(TOP_REGIONS_TCL)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING
# Swapped cells keep their footprint and wires. Each net that lost a buffer, or has a pin on a resized
# buffer, is routed again.
foreach name [dict keys $resized] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      lappend rerouted_nets [$net getName]
    }
  }
}
set rerouted 0
foreach name [lsort -unique $rerouted_nets] {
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
  -output_drc $::env(ECO_RESULTS)/eco_a_route_drc.rpt -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# PARASITICS AFTER
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RESULTS)/6_final_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_RESULTS)/6_final_after.spef
}

# CHECK
# The whole top in both modes, at both corners, on the wires extracted again.
foreach sdc [list $::env(ECO_SDC_FILE) $::env(TOP_SHIFT_SDC_FILE)] {
  use_mode $sdc
  foreach corner {slow fast} {
    foreach delay {max min} {
      utl::info FLW 752 [format "%s %s %s: worst slack %.1f ps" [file tail $sdc] $corner $delay \
        [worst_slack -corner $corner -$delay]]
    }
  }
}
use_mode $::env(ECO_SDC_FILE)
report_check_types -max_slew -max_capacitance -violators

# RECORD
set record [open $::env(ECO_RESULTS)/eco_a_edits.txt w]
dict for {name masters} $swapped {
  puts $record "swapped $name [lindex $masters 0] [lindex $masters 1]"
}
dict for {name master} $removed {
  puts $record "removed $name $master"
}
dict for {name master} $resized {
  puts $record "resized $name $master [get_property [get_cells $name] ref_name]"
}
close $record
write_db $::env(ECO_RESULTS)/6_1_fill.odb
