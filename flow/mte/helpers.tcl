# Top stage helpers

# Placed instances of one macro, as database objects
proc macro_insts {master_name} {
  set insts {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $master_name" *] {
    lappend insts [sta::sta_to_db_inst $cell]
  }
  return $insts
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Pseudo-channel and bank of an SRAM, from the partition's expected-data
# pin that its first read bit reaches through at most four cells
proc sram_lane {sram} {
  set nets [list [[$sram findITerm {rd_out[0]}] getNet]]
  for {set depth 0} {$depth < 5} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] getName] eq "mte_pc" && [regexp {^exp_data\[(\d+)\]$} $pin -> bit]} {
          regexp {(\d+)$} [$inst getName] -> pc
          return [list $pc [expr {($bit % 40) / 8}]]
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  error "macros: [$sram getName] reaches no partition's expected data"
}

# Stop on a macro that is unplaced, outside the core, off the manufacturing
# grid or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      error "macros: $name is not placed"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macros: $name is off the manufacturing grid"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        error "macros: $name overlaps $other"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
    $inst setPlacementStatus FIRM
  }
  puts "check: [expr {[llength $boxes] / 5}] macros placed, inside the core and apart"
}

# Print the figures of one stage for the run table
proc report_figures {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set partition_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq "mte_pc"} {
      set partition_area [expr {$partition_area + $area}]
    } elseif {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }

  # Utilization counts own cells and SRAMs over the core outside the
  # partitions; fill and decap cells (the gap's reserve among them) count as
  # free room, as in the floorplan checks
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $partition_area)}]
  puts [format "figures %s: %d cells, %.1f um2 of cells, %.1f um2 of SRAMs, utilization %.1f%%" \
    $stage $cells $cell_area $macro_area $utilization]
  foreach corner {SS FF} {
    puts [format "figures %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
}

# Print the own cells and their area unit by unit. The datapath is split
# into its own units, and generated lanes count with their unit.
proc report_units {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count {}
  set area {}
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set path [split [$inst getName] /]
    set depth [expr {[lindex $path 0] eq "u_datapath" ? 2 : 1}]
    set levels [expr {min($depth, [llength $path] - 1)}]
    set unit [expr {$levels ? [join [lrange $path 0 [expr {$levels - 1}]] /] : "top"}]
    regsub -all {\\?\[\d+\\?\]} $unit {} unit
    dict incr count $unit
    dict incr flops $unit [$master isSequential]
    if {![dict exists $area $unit]} {
      dict set area $unit 0.0
    }
    dict set area $unit [expr {[dict get $area $unit] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set total_cells 0
  set total_area 0.0
  foreach unit [lsort [dict keys $count]] {
    puts [format "units: %-28s %7d cells %6d flops %9.1f um2" $unit [dict get $count $unit] \
      [dict get $flops $unit] [dict get $area $unit]]
    incr total_cells [dict get $count $unit]
    set total_area [expr {$total_area + [dict get $area $unit]}]
  }
  puts [format "units: %-28s %7d cells %16.1f um2" total $total_cells $total_area]
}

# The partition's own clock insertion in ps
# The routed partition clocks its clk_rank registers and its padded
# clk_host registers within 27 ps of each other, and its view's latest
# clock tree path lies about 20 ps after their mean. A view written before
# the partition's tree has no such path.
proc partition_insertion {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path\s*;\s*cell_rise\s*\(scalar\)\s*\{\s*values\s*\(\s*"([-\d.]+)"} $text -> latest]} {
    error "macros: no latest clock tree path in $liberty"
  }
  return [expr {max(0.0, $latest - 20.0)}]
}
