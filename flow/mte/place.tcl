# Top placement

source flow/common/stage.tcl
source flow/mte/views.tcl
source flow/mte/helpers.tcl
set_thread_count 4

read_db build/mte/scan/3_scan.odb
read_constraints constraints/mte_func.sdc
set_flow_defaults
set_routing_layers -signal M2-M7 -clock M4-M7

# Expected clock arrival
# The tree will clock the top's registers and SRAMs at about 450 ps, and each
# partition's clk_host pin earlier by the partition's own insertion, so that
# its registers line up with the top's. Model that on the ideal clocks, so
# that setup across the partition boundary is seen as it will be. A view
# written before the partition's tree has no insertion in its arcs.
set partition_cells [get_cells -filter "ref_name == mte_pc" *]
set register_insertion 450
set partition_insertion [partition_insertion $::env(PARTITION_ABSTRACT)/mte_pc_slow.lib]
puts "place: partition insertion $partition_insertion ps at SS"
set_clock_latency $register_insertion [get_clocks {clk_host clk_seq hclk}]
set_clock_latency [expr {$register_insertion - $partition_insertion}] \
  [get_pins -of_objects $partition_cells -filter "name == clk_host"]

# Room for the timing ECO in the gap below the SRAM row
# The gap between the partition row and the SRAM row holds the wires and
# cells between the partitions' north pins and the SRAMs. The tenth pass
# filled it by the end of the route stage, so that the ECO's setup round
# could not size up the cells there that drive the long nets of the worst
# paths (u_fail's AO22 cells, the links' inverters): the legalizer put them
# 47 um north of the SRAM row and the ECO's move bound undid them. One
# decap cell every GAP_RESERVE_PITCH um of each gap row, locked, keeps
# about a tenth of the gap free through the tree and route stages; the
# ECO's first round removes the fill, these cells with it, and its setup
# round then finds room beside every cell of the gap. The cells stand
# clear of the taps, and the detailed placement below moves the cells that
# they cover.
proc reserve_gap {pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set top_pc 0
  set sram_bottom ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "mte_pc"} {
      set top_pc [expr {max($top_pc, [[$inst getBBox] yMax])}]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "mte_pc" && [[$inst getBBox] yMin] >= $top_pc} {
      set y [[$inst getBBox] yMin]
      if {$sram_bottom eq "" || $y < $sram_bottom} {
        set sram_bottom $y
      }
    }
  }
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box yMax] > $top_pc && [$box yMin] < $sram_bottom} {
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set master [[ord::get_db] findMaster DECAPx1_ASAP7_75t_R]
  set width [$master getWidth]
  set step [expr {round($pitch * $dbu)}]
  set count 0
  set row_index 0
  foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
    set box [$row getBBox]
    if {[$box yMin] < $top_pc || [$box yMax] > $sram_bottom} continue
    set site [[$row getSite] getWidth]
    set offset [expr {($row_index * $step / 4) % $step}]
    incr row_index
    for {set x [expr {[$box xMin] + $offset}]} {$x + $width <= [$box xMax]} {incr x $step} {
      set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
      set clear 1
      foreach f $fixed {
        lassign $f fx0 fy0 fx1 fy1
        if {$x < $fx1 && $x + $width > $fx0 && [$box yMin] < $fy1 && [$box yMax] > $fy0} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      set inst [odb::dbInst_create $block $master gap_reserve_$count]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus LOCKED
      incr count
    }
  }
  global_connect
  puts [format "place: %d decap cells reserve room in the gap at y %.3f to %.3f um, %d rows" \
    $count [expr {$top_pc / double($dbu)}] [expr {$sram_bottom / double($dbu)}] $row_index]
}
set gap_reserve_pitch [expr {[info exists ::env(GAP_RESERVE_PITCH)] ? $::env(GAP_RESERVE_PITCH) : 2.16}]
reserve_gap $gap_reserve_pitch

# Leave hold across the partition boundary to the clock tree stage, where
# the partitions' pins get their real insertion at each corner.
set_false_path -hold -to [get_pins -of_objects $partition_cells -filter "direction == input"]
set_false_path -hold -through [get_pins -of_objects $partition_cells -filter "direction == output"]

# Place again from the scan stage's placement, driven by timing and
# routability
# With -incremental the placer found every cell placed and skipped its
# work (GPL-0156), so up to the tenth pass this stage kept the scan stage's
# wire-length placement. Started from that placement instead, with the
# gap's reserve in place, it left 301 um2 of own cells in the gap below the
# SRAM row where the skipped one left 452 um2, and 8,013 um2 of cells
# after the repairs below where it left 8,421 um2, at about the same setup
# slack (runs/mte_backend.rst, eleventh pass).
global_placement -skip_initial_place -timing_driven -routability_driven -density 0.6 \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_figures global_place

# Build the scan enable's tree
# The functional constraints hold scan_en low, so no later repair sees this
# tree, and it must meet the slew limit as built. With 16 by 8 leaves the
# densest leaf, over the sequence store, drove 501 enables at 2.6 ns of slew
# (fifth tree). 40 by 24 leaves take at most about 70 each.
buffer_port_by_location scan_en 40 24 BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
estimate_parasitics -placement

# Tie each constant output port on its own
# Synthesis gives the ports that the RTL ties low or high one tie cell each
# level, and the port buffering then strings one buffer a port behind it:
# 128 ports of dfi_address hung on the last of 128 buffers in series, and
# 56 of dfi_cs_n likewise, at up to 2.0 ns of slew at SS. The repairs skip
# constant nets, while sign-off holds the slew limit on them. Each such
# port gets a tie cell of its own beside its pin, and the buffers and tie
# cells left without loads are removed.
proc tie_constant_outputs {} {
  set block [ord::get_db_block]
  set tied 0
  set old_nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    set tie ""
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[regexp {^TIE} $master]} {
        set tie $driver
        break
      }
      if {![regexp {^BUF} $master]} break
      set net [[$driver findITerm A] getNet]
    }
    if {$tie eq ""} continue
    set name "[regsub -all {[][]} [$bterm getName] _]tie"
    set cell [odb::dbInst_create $block [$tie getMaster] $name]
    set tie_net [odb::dbNet_create $block ${name}_net]
    foreach mterm [[$tie getMaster] getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        [$cell findITerm [$mterm getName]] connect $tie_net
      }
    }
    lappend old_nets [[$bterm getNet] getName]
    $bterm connect $tie_net
    set pin [$bterm getBBox]
    $cell setLocation [$pin xMin] [$pin yMin]
    $cell setPlacementStatus PLACED
    incr tied
  }

  # Remove the drivers left without loads, back to the old tie cells
  set removed 0
  set names [lsort -unique $old_nets]
  while {[llength $names]} {
    set next {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$loads || $driver eq ""} continue
      set input [$driver findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend next [[$input getNet] getName]
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
    set names [lsort -unique $next]
  }
  global_connect
  puts "place: $tied constant output ports tied on their own, $removed cells left without loads removed"
}
tie_constant_outputs
estimate_parasitics -placement

# Repair slew and capacitance, then legalize
# The scan ports are freed of their case analysis here, so that their nets
# are repaired too: the functional constraints hold them constant and the
# repair skips constant nets, while sign-off holds the slew limit on them
# in every mode. Placed with them held, the scan_en port drove its 40 trunk
# buffers at up to 1.9 ns of slew at SS, and scan_clk and scan_mode drove
# the clock muxes' select and scan inputs at up to 0.87 ns.
set scan_ports [get_ports {scan_en scan_mode scan_clk}]
unset_case_analysis $scan_ports
repair_design
set_case_analysis 0 $scan_ports
detailed_placement -max_displacement {500 200}
estimate_parasitics -placement
report_figures repair_design

# Repair setup, then hold, at both corners
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement -max_displacement {500 200}
optimize_mirroring
estimate_parasitics -placement

# Checks
check_legal
check_macros
check_supplies 1
check_constrained
report_figures place
report_checks -path_delay max -group_path_count 5 -corner SS -format end
report_checks -path_delay max -corner SS -fields {fanout capacitance slew}

file mkdir build/mte/place
write_db build/mte/place/3_place.odb
