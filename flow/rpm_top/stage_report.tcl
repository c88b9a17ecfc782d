source flow/rpm_top/load_stage.tcl

puts "stage $stage"
source flow/rpm_top/clock_figures.tcl
clock_figures $corners [list $::env(TOP_SLICE_LIB) $::env(TOP_SLICE_FAST_LIB)]

# SLACK BY MODE AND CORNER
proc slack_lines { mode corners } {
  foreach corner $corners {
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1]
      set total 0.0
      set failing 0
      set worst ""
      foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        if { $worst == "" || $slack < $worst } {
          set worst $slack
        }
        if { $slack < 0 } {
          set total [expr { $total + $slack }]
          incr failing
        }
      }
      puts [format "%s %s %s: worst %.1f ps, total negative %.1f ps, %d of %d endpoints failing" $mode $corner \
        [expr { $delay == "max" ? "setup" : "hold" }] $worst $total $failing [llength $paths]]
    }
  }
}

source flow/rpm_top/modes.tcl
slack_lines func $corners
use_mode $::env(TOP_SHIFT_SDC_FILE)
annotate $stage $corners
slack_lines shift $corners
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 2 -endpoint_path_count 1 -digits 1
}
use_mode $::env(TOP_SDC_FILE)
annotate $stage $corners

# DETAIL
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 3 -endpoint_path_count 1 -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
