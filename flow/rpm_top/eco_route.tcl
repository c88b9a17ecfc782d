source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source flow/rpm_top/modes.tcl
set block [ord::get_db_block]

# PARASITICS
# The routed wires, extracted as in the final report. One set of rules serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RESULTS)/6_final_before.spef
read_spef $::env(ECO_RESULTS)/6_final_before.spef

# SLEW
# Slew is repaired on the extracted wires with 10% in hand. Both modes hold scan_en by case analysis, so the
# earlier repairs never saw its tree: its leaves reached 335 ps at SS at sign-off, against 320. The port is
# freed for this repair.
use_mode $::env(TOP_SDC_FILE)
unset_case_analysis [get_ports scan_en]
remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

# SETUP
# Where a functional path misses at SS on the extracted wires, setup is repaired here too. In one layout the
# broadcast of an update to the slices ran through ten small repeaters on a winding tree and lost 115 ps
# between global and detailed routing. The lockup latch's path, which borrows, reads about 0 ps and is left
# out by the threshold.
use_mode $::env(TOP_SDC_FILE)
set misses [find_timing_paths -path_delay max -corner slow -group_path_count 100 -slack_max $::env(ECO_SETUP_THRESHOLD)]
# The repair finds no move on such a path, so each buffer on it under x6 becomes the x6 buffer of its flavour.
set resized 0
foreach path $misses {
  utl::info FLW 747 [format "setup slack %.1f ps at %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] != "output" } {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if { $cell == "" || ![regexp {^BUFx(2|3|4|4f|5)_ASAP7_75t_(\w+)$} [get_property $cell ref_name] -> size flavour] } {
      continue
    }
    replace_cell $cell [get_lib_cells */BUFx6f_ASAP7_75t_$flavour]
    incr resized
  }
}
utl::info FLW 748 "$resized buffers on setup misses resized to x6"

# PORT BUFFERS
# A configuration may give ports that the repairs left without a buffer one again (ECO_PORT_BUFFERS names
# the script); the base sets none.
if { [info exists ::env(ECO_PORT_BUFFERS)] } {
  source $::env(ECO_PORT_BUFFERS)
}

# ENDPOINTS
# Hold endpoints under the margin in either mode, at either corner.
set margin $::env(ECO_HOLD_MARGIN)
proc hold_endpoints { margin } {
  set endpoints {}
  foreach sdc [list $::env(TOP_SDC_FILE) $::env(TOP_SHIFT_SDC_FILE)] {
    use_mode $sdc
    foreach corner {slow fast} {
      foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -slack_max $margin] {
        set pin [get_full_name [get_property $path endpoint]]
        utl::info FLW 740 [format "%s %s: hold slack %.1f ps at %s" [file tail $sdc] $corner [get_property $path slack] $pin]
        lappend endpoints $pin
      }
    }
  }
  # A configuration may hold the shift-mode paths out of one tree's registers (ECO_CROSS_FROM) into the
  # others' to a margin of their own (ECO_CROSS_HOLD_MARGIN). In the grade these paths share no part of
  # the core's clock trunk, whose wide wires the sign-off's extraction reads about 12 ps slower at FF
  # than this one: a snapshot register read +12.0 ps here and -4.0 ps at sign-off.
  if { [info exists ::env(ECO_CROSS_HOLD_MARGIN)] } {
    use_mode $::env(TOP_SHIFT_SDC_FILE)
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
                    -slack_max $::env(ECO_CROSS_HOLD_MARGIN) -from [get_cells $::env(ECO_CROSS_FROM)]] {
      set pin [get_property $path endpoint]
      if { [get_ports -quiet [get_full_name $pin]] ne "" || [string match $::env(ECO_CROSS_FROM) [get_full_name $pin]] } {
        continue
      }
      utl::info FLW 749 [format "shift fast: crossing hold slack %.1f ps at %s" [get_property $path slack] \
        [get_full_name $pin]]
      lappend endpoints [get_full_name $pin]
    }
  }
  use_mode $::env(TOP_SDC_FILE)
  return [lsort -unique $endpoints]
}
set endpoints [hold_endpoints $margin]
if { [llength $endpoints] > $::env(ECO_HOLD_LIMIT) } {
  utl::error FLW 741 "[llength $endpoints] hold endpoints under $margin ps, more than an ECO should mend"
}

# BUFFERS
# One buffer before each such endpoint, on its own net, beside the endpoint's register. An endpoint that
# still misses gets another in the next round, up to ECO_HOLD_ROUNDS. The new nets are timed without
# wires until they are routed, which only adds hold.
set index 0
for { set round 0 } { $round < $::env(ECO_HOLD_ROUNDS) && [llength $endpoints] > 0 } { incr round } {
  foreach pin $endpoints {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    set location [lmap value [$inst getLocation] { ord::dbu_to_microns $value }]
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $::env(ECO_HOLD_CELL) -location $location \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
  }
  set endpoints [hold_endpoints $margin]
}
if { [llength $endpoints] > 0 } {
  utl::warn FLW 744 "[llength $endpoints] hold endpoints still under $margin ps after $::env(ECO_HOLD_ROUNDS) rounds"
}
source $::env(TOP_REGIONS_TCL)
detailed_placement
check_placement -verbose

# Every net with a new, moved or resized pin is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] &&
       [dict get $before $name] == [list [$inst getLocation] [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 742 "$index hold buffers; [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_RESULTS)/eco_route_drc.rpt -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# CHECK
# Slack after the edit, on the wires extracted again.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RESULTS)/6_final_after.spef
read_spef $::env(ECO_RESULTS)/6_final_after.spef
foreach sdc [list $::env(TOP_SDC_FILE) $::env(TOP_SHIFT_SDC_FILE)] {
  use_mode $sdc
  foreach corner {slow fast} {
    foreach delay {max min} {
      utl::info FLW 743 [format "%s %s %s: worst slack %.1f ps" [file tail $sdc] $corner $delay \
        [worst_slack -corner $corner -$delay]]
    }
  }
}
use_mode $::env(TOP_SDC_FILE)
report_check_types -max_slew -max_capacitance -violators
write_db $::env(ECO_RESULTS)/6_1_fill.odb
