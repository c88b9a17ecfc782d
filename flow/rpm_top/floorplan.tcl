set block [ord::get_db_block]
set slice_master [[ord::get_db] findMaster rpm_slice]
if { $slice_master == "NULL" } {
  utl::error FLW 700 "rpm_slice has no LEF view"
}

# SCAN FLOPS
# The slice's swap serves the top too, ahead of the fences: a flop made anew after them would belong to no
# group and be placed outside its fence. Chains are stitched after global placement, and scan_en joins the
# flops only then, so that one net of 3,800 pins from the west edge does not pull them during placement.
source flow/rpm_slice/scan_swap.tcl
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    [$inst findITerm SE] disconnect
  }
}

proc um { value } {
  return [ord::microns_to_dbu $value]
}

# GRID
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set die [$block getDieArea]
set core [$block getCoreArea]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]
set channel [um $::env(TOP_CHANNEL)]

proc snap_up { value pitch } {
  return [expr { (($value + $pitch - 1) / $pitch) * $pitch }]
}

proc snap_down { value pitch } {
  return [expr { ($value / $pitch) * $pitch }]
}

proc gcd { a b } {
  while { $b != 0 } {
    lassign [list $b [expr { $a % $b }]] a b
  }
  return $a
}

proc lcm { a b } {
  return [expr { $a / [gcd $a $b] * $b }]
}

# PIN GRID
# The slice's pins stand on its own routing tracks, and the top's tracks of a layer have the same offset.
# A slice origin on a whole number of track pitches keeps every pin on a track of the top; off the grid, the
# detailed router finds no access point on any slice pin (DRT-0073).
set grid_x $site_width
set grid_y $row_height
foreach mterm [$slice_master getMTerms] {
  if { [$mterm getSigType] != "SIGNAL" } {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if { [$layer getDirection] == "VERTICAL" } {
        set grid_x [lcm $grid_x [$layer getPitchX]]
      } else {
        set grid_y [lcm $grid_y [$layer getPitchY]]
      }
    }
  }
}
utl::info FLW 706 [format "Slice origins on a grid of %.3f x %.3f um" \
  [ord::dbu_to_microns $grid_x] [ord::dbu_to_microns $grid_y]]

# SLICE ARRAY
# Steps are snapped down to that grid, so channels come out at most TOP_CHANNEL wide.
set array_left [expr { [$core xMin] + [snap_down [um $::env(TOP_WEST_STRIP)] $grid_x] }]
set array_bottom [expr { [$core yMin] + [snap_up [um $::env(TOP_SOUTH_STRIP)] $grid_y] }]
set step_x [snap_down [expr { $slice_width + $channel }] $grid_x]
set step_y [snap_down [expr { $slice_height + $channel }] $grid_y]
set array_right [expr { $array_left + 3 * $step_x + $slice_width }]
set array_top [expr { $array_bottom + $step_y + $slice_height }]
if { $array_right > [$die xMax] || $array_top > [$die yMax] } {
  utl::error FLW 701 "The slice array does not fit the die"
}

# Slice n sits in column n mod 4 (west to east) and row n / 4 (upper row first).
set slices 0
foreach inst [$block getInsts] {
  if { [$inst getMaster] != $slice_master } {
    continue
  }
  if { ![regexp {^u_slice([0-7])$} [$inst getName] -> index] } {
    utl::error FLW 702 "Unexpected slice instance [$inst getName]"
  }
  set column [expr { $index % 4 }]
  set upper [expr { $index < 4 }]
  $inst setOrient R0
  $inst setLocation [expr { $array_left + $column * $step_x }] [expr { $array_bottom + $upper * $step_y }]
  $inst setPlacementStatus FIRM
  incr slices
}
if { $slices != 8 } {
  utl::error FLW 703 "Found $slices slices, expected 8"
}

set lower_top [expr { $array_bottom + $slice_height }]
set upper_bottom [expr { $array_bottom + $step_y }]
utl::info FLW 704 [format "Slice array %.3f x %.3f um at (%.3f, %.3f), channels %.3f and %.3f um" \
  [ord::dbu_to_microns [expr { $array_right - $array_left }]] \
  [ord::dbu_to_microns [expr { $array_top - $array_bottom }]] \
  [ord::dbu_to_microns $array_left] [ord::dbu_to_microns $array_bottom] \
  [ord::dbu_to_microns [expr { $step_x - $slice_width }]] \
  [ord::dbu_to_microns [expr { $upper_bottom - $lower_top }]]]

# CHANNELS
# Soft blockages keep the global placer out of the channels, while repeaters and clock buffers may still be
# legalised there.
for { set column 0 } { $column < 3 } { incr column } {
  set left [expr { $array_left + $column * $step_x + $slice_width }]
  set blockage [odb::dbBlockage_create $block $left $array_bottom [expr { $left + $step_x - $slice_width }] $array_top]
  $blockage setSoft
}
set blockage [odb::dbBlockage_create $block $array_left $lower_top $array_right $upper_bottom]
$blockage setSoft

# UNIT REGIONS
# Each unit is fenced to its strip. Members are found by instance name, and then cells without a unit of
# their own (logic that synthesis moved to the top level) join the unit that all their connections belong
# to. A cell that drives cells of another unit stays free, so that shared trees (reset, enables) are placed
# by their loads and not pulled into one fence.
set ::unit_patterns [dict create \
  lookup {^u_(lookup_ingress[0-3]|dispatch[0-7]|response)\.} \
  dram_cache {^u_(note_ingress|inv_merge)\.} \
  west {^u_(apb|regs|reset\.u_(core|apb)_sync[a-z_]*|core_clock_mux|apb_clock_mux)\.}]

proc unit_by_name { name } {
  dict for {unit pattern} $::unit_patterns {
    if { [regexp $pattern $name] } {
      return $unit
    }
  }
  return ""
}

# Units of the other cells on the nets of inst; in the second form nets of many pins are left out.
proc neighbour_units { inst assigned output_only } {
  set limit [expr { $output_only ? 1000000 : 40 }]
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || ($output_only && ![$iterm isOutputSignal]) } {
      continue
    }
    set pins [$net getITerms]
    if { [llength $pins] > $limit } {
      continue
    }
    foreach pin $pins {
      set other [[$pin getInst] getName]
      if { $other == [$inst getName] } {
        continue
      }
      if { [dict exists $assigned $other] } {
        lappend found [dict get $assigned $other]
      } elseif { $output_only } {
        lappend found [unit_by_name $other]
      }
    }
  }
  return [lsort -unique $found]
}

proc assign_units {} {
  set block [ord::get_db_block]
  set assigned [dict create]
  foreach inst [$block getInsts] {
    if { [$inst getGroup] != "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    set unit [unit_by_name [$inst getName]]
    if { $unit == "" } {
      continue
    }
    set others [lsearch -all -inline -not -exact [neighbour_units $inst {} 1] $unit]
    if { [llength [lsearch -all -inline -not -exact $others ""]] == 0 } {
      dict set assigned [$inst getName] $unit
    }
  }

  for { set pass 0 } { $pass < 3 } { incr pass } {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { [dict exists $assigned $name] || [$inst getGroup] != "NULL" || [[$inst getMaster] isBlock]
           || [unit_by_name $name] != "" } {
        continue
      }
      set near [neighbour_units $inst $assigned 0]
      if { [llength $near] == 1 } {
        dict set assigned $name [lindex $near 0]
      }
    }
  }

  # The DRAM-cache unit's registers that face slices west of its fence stay free, so that they can stand
  # between their slice and the fence. Those of the slices over the fence stay in it.
  foreach slice [$block getInsts] {
    if { ![[$slice getMaster] isBlock] || [lindex [$slice getLocation] 0] >= $::dram_cache_west } {
      continue
    }
    foreach iterm [$slice getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || ![regexp {^(upd|inv)_} [[$iterm getMTerm] getName]] } {
        continue
      }
      foreach first [$net getITerms] {
        set inst [$first getInst]
        if { $inst == $slice } {
          continue
        }
        set name [$inst getName]
        if { [dict exists $assigned $name] && [dict get $assigned $name] == "dram_cache" } {
          dict unset assigned $name
        }
        if { [[$inst getMaster] isSequential] } {
          continue
        }
        foreach out [$inst getITerms] {
          if { ![$out isOutputSignal] || [$out getNet] == "NULL" } {
            continue
          }
          foreach second [[$out getNet] getITerms] {
            set next [$second getInst]
            if { [[$next getMaster] isSequential] && [dict exists $assigned [$next getName]]
                 && [dict get $assigned [$next getName]] == "dram_cache" } {
              dict unset assigned [$next getName]
            }
          }
        }
      }
    }
  }

  set members [dict create lookup {} dram_cache {} west {}]
  dict for {name unit} $assigned {
    dict lappend members $unit [$block findInst $name]
  }
  return $members
}

proc cell_area { insts } {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  return $area
}

proc fence { name insts xl yl xh yh } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $xl $yl $xh $yh
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::info FLW 705 [format "Region %s: %d cells, %.0f um2 of cells in %.0f um2" $name [llength $insts] \
    [expr { [cell_area $insts] / 1e6 }] [expr { double($xh - $xl) * ($yh - $yl) / 1e6 }]]
}

set halo [um $::env(MACRO_ROWS_HALO_Y)]
set array_middle [expr { ($array_left + $array_right) / 2 }]

# True for a net that a top-level port drives, straight or through one inverter or buffer.
proc from_port { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inputs [lsearch -all -inline -not [lmap pin [[$iterm getInst] getITerms] {
        expr { [$pin isInputSignal] ? [$pin getNet] : "" } }] {}]
      return [expr { [llength $inputs] == 1 && [lindex $inputs 0] != "NULL"
                     && [llength [[lindex $inputs 0] getBTerms]] > 0 }]
    }
  }
  return 0
}

# The register behind a net and the cells between them, or nothing.
proc register_behind { net } {
  set path {}
  for { set depth 0 } { $depth < 4 && $net != "NULL" } { incr depth } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return {}
    }
    lappend path $driver
    if { [[$driver getMaster] isSequential] } {
      return $path
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && ![from_port [$iterm getNet]] } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

proc dispatch_registers { slice } {
  set found {}
  foreach iterm [$slice getITerms] {
    if { [regexp {^(req_|rst_n$)} [[$iterm getMTerm] getName]] && [$iterm isInputSignal] } {
      foreach inst [register_behind [$iterm getNet]] {
        if { [$inst getGroup] == "NULL" } {
          lappend found $inst
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Dispatch registers and the per-slice reset registers sit in a band above their own column, under the
# central cluster, so the transport to each slice starts over its column. They are the registers that drive
# the slices' request and reset pins, found back through buffers, inverters and the gates that take
# scan_mode from its port, and those cells go with them.
set band_bottom [expr { $array_top + $halo }]
set band_top [expr { $band_bottom + 8 * $row_height }]
for { set column 0 } { $column < 4 } { incr column } {
  set left [expr { $array_left + $column * $step_x }]
  set insts [concat [dispatch_registers [$block findInst u_slice$column]] \
    [dispatch_registers [$block findInst u_slice[expr { $column + 4 }]]]]
  fence column$column $insts $left $band_bottom [expr { $left + $slice_width }] $band_top
}

# The DRAM-cache fence takes the eastern share TOP_DRAM_CACHE_SHARE of the south strip.
set ::dram_cache_west [snap_up [expr { [$die xMax] - int($::env(TOP_DRAM_CACHE_SHARE) * [$die dx]) }] $site_width]
set unit_members [assign_units]

# Fences stop short of the die edge, so the port buffers can stand between the pins and the port registers.
set edge_band [um 3]

# Every loop that closes in one cycle stays in the middle of the north strip, under the lookup pins:
# skid FIFOs, per-slice arbiters and credit counters, response FIFOs and per-lane arbiters.
set insts [dict get $unit_members lookup]
set top [expr { [$die yMax] - $edge_band }]
set width [snap_up [expr { int([cell_area $insts] / $::env(TOP_LOOKUP_FILL) / ($top - $band_top)) }] $site_width]
set lookup_left [expr { $array_middle - $width / 2 }]
set lookup_right [expr { $array_middle + $width / 2 }]
fence lookup $insts $lookup_left $band_top $lookup_right $top

# Notification dispatch and the invalidation merge take the east half of the south strip, toward their pins.
set insts [dict get $unit_members dram_cache]
set bottom [expr { [$die yMin] + $edge_band }]
set top [expr { $array_bottom - $halo }]
fence dram_cache $insts $::dram_cache_west $bottom [$die xMax] $top

# APB, the registers, the reset synchronisers and the clock muxes fill the west strip. The reset registers
# behind the synchronisers drive the whole die and stay free.
set insts [dict get $unit_members west]
set right [expr { $array_left - [um $::env(MACRO_ROWS_HALO_X)] }]
fence west $insts [expr { [$die xMin] + $edge_band }] $array_bottom $right $array_top

# PINS
# Lookup pins stand right above the central cluster, so their wires drop straight to the port registers
# instead of running along the strip. The DRAM-cache channel takes the eastern quarter of the south edge, and
# clocks, resets, APB and scan the west edge. The clock pins sit at the height of the row channel, which
# carries the clock trunk.
proc microns { dbu } {
  return [ord::dbu_to_microns $dbu]
}
set_io_pin_constraint -pin_names [get_ports {lk_*}] -region top:[microns $lookup_left]-[microns $lookup_right]
set_io_pin_constraint -pin_names [get_ports {dc_*}] \
  -region bottom:[microns [expr { [$die xMax] - int($::env(TOP_DRAM_CACHE_PIN_SHARE) * [$die dx]) }]]-[microns [$die xMax]]
set channel_middle [expr { ($lower_top + $upper_bottom) / 2 }]
set_io_pin_constraint -pin_names [get_ports {clk scan_clk apb_pclk scan_mode rst_n}] \
  -region left:[microns [expr { $channel_middle - [um 6] }]]-[microns [expr { $channel_middle + [um 6] }]]
set_io_pin_constraint -pin_names [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata*
    apb_pready apb_pslverr}] \
  -region left:[microns $upper_bottom]-[microns $array_top]
set_io_pin_constraint -pin_names [get_ports {scan_en scan_in* scan_out*}] \
  -region left:[microns $array_bottom]-[microns $lower_top]
