# Top shift-mode clock balance and hold

source flow/common/stage.tcl
source flow/common/clock.tcl
source flow/mte/helpers.tcl
source flow/mte/back.tcl
set_thread_count 8

# Read the global route's parasitics on the clock nets alone
# The hold repair here used to read the whole route's parasitics, and each
# net that it changed was routed again: the seventh tree's shift-mode repair
# took 78 minutes and its functional FF repair about 50. The trees' skew is
# what the placement estimate misses (up to 44.9 ps against the route over
# 602 clock pins, seventh tree), while the data nets' wires count for
# little in hold. So the route's parasitics are written to a SPEF, the
# clock nets' sections are kept, and they are read over the placement
# estimate of the rest: over the same pins the latencies came within
# 3.6 ps of the full route's. A clock net is one that the database marks as
# clock, or that drives a register's, an SRAM's or a clock gate's clock
# pin. The same procedure stands in cts_shift.tcl and cts_hold.tcl.
proc read_clock_route_parasitics {spef clock_spef} {
  estimate_parasitics -global_routing -spef_file $spef
  set clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    set clocked [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
      if {$clocked} break
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} {
        set clocked 1
      }
    }
    if {$clocked} {
      dict set clock_nets [string map {\\ {}} [$net getName]] 1
    }
  }
  # Keep the header, the ports and the clock nets' D_NET sections
  set in [open $spef]
  set out [open $clock_spef w]
  set keep 1
  set kept 0
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set keep [dict exists $clock_nets [string map {\\ {}} [lindex [split $line] 1]]]
      incr kept $keep
    }
    if {$keep} {
      puts $out $line
    }
    if {[string match {\*END*} $line]} {
      set keep 1
    }
  }
  close $in
  close $out
  if {$kept != [dict size $clock_nets]} {
    error "clock parasitics: $kept of [dict size $clock_nets] clock nets found in $spef"
  }
  estimate_parasitics -placement
  read_spef $clock_spef
  puts "clock parasitics: the route's wires on $kept clock nets, the placement estimate on the rest"
}

# Load the fast corner in shift mode
# Hold in shift mode is worst at this corner, and the trees and the delay
# chains are all LVT, so they keep their balance across the corners.
read_db build/mte/cts/4_2_repair.odb
read_top_corner FF
set ::clock_tree_built 1
read_shift_constraints
set_flow_defaults
set_clock_wire_rc
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Register clock pins below a clock mux
# The walk passes buffers, inverters and clock gates and stops at the first
# other cell. The partitions are left out, since their chains run between
# their own ports, and so is the clk_seq divider, which clocks from the root.
proc tree_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend pins {*}[tree_registers [[$inst findITerm Y] getNet]]
    } elseif {[regexp {^ICG} $master]} {
      if {$pin eq "CLK"} {
        lappend pins {*}[tree_registers [[$inst findITerm GCLK] getNet]]
      }
    } elseif {$pin in {CLK clk} && ![[$inst getMaster] isBlock] && ![string match *seq_clock_q* [$inst getName]]} {
      lappend pins [get_pins [$inst getName]/$pin]
    }
  }
  return $pins
}

# Scan clock input of a clock mux
proc mux_scan_pin {pattern} {
  set mux [sta::sta_to_db_inst [get_cells -hierarchical -filter "ref_name =~ AO22*" $pattern]]
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [clock_branch $iterm] eq "scan_clk"} {
      return [get_pins [$mux getName]/[[$iterm getMTerm] getName]]
    }
  }
  error "clock: no scan clock input on [$mux getName]"
}

# Measure scan_clk at each tree
set registers {}
foreach tree {host seq hclk} {
  dict set registers $tree [tree_registers [clock_mux_net *u_${tree}_mux*]]
  lassign [latency_spread [dict get $registers $tree]] mean earliest latest
  puts [format "clock shift: %-5s tree %5d registers, scan_clk latency mean %.1f ps, from %.1f to %.1f ps" \
    $tree [llength [dict get $registers $tree]] $mean $earliest $latest]
}

# Delay the scan clock into the earlier trees
# In shift mode every register clocks from scan_clk through its tree's mux.
# The hclk tree is short, and its registers took scan_clk up to 380 ps before
# the clk_seq ones (first pass), which the shift paths between the trees and
# through the synchronizers had to make up in hold. The scan inputs of the
# earlier muxes get buffers up to the clk_host tree, which costs the
# functional mode nothing.
lassign [latency_spread [dict get $registers host]] host_mean
foreach tree {seq hclk} {
  pad_clock_pins [mux_scan_pin *u_${tree}_mux*] [dict get $registers $tree] BUFx4_ASAP7_75t_L 25 \
    $host_mean scan_clk_${tree}_delay
}
detailed_placement -max_displacement {500 200}
check_legal
estimate_parasitics -placement

# Repair hold in shift mode with LVT buffers
# The functional mode holds scan_en low, so the shift paths from each
# register's output to the next scan input are timed here alone. Those hops
# have no logic and short local wires, which routing changes little. A
# 10 ps margin gave 6,746 buffers on 4,525 of them (fifth tree), so the
# margin is 3 ps.
# The repair reads the global route's parasitics, as in the hold stage
# (cts_hold.tcl gives the reason).
set_dont_use [get_lib_cells {BUF*_R BUF*_SL}]
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
global_route -allow_congestion -congestion_iterations 15
read_clock_route_parasitics build/mte/cts/shift_route_FF.spef build/mte/cts/shift_clock_FF.spef
report_top_stage cts_shift_route {FF}
repair_timing -hold -hold_margin 3
detailed_placement -max_displacement {500 200}
check_legal

# Check the stage
estimate_parasitics -placement
foreach tree {host seq hclk} {
  lassign [latency_spread [dict get $registers $tree]] mean earliest latest
  puts [format "clock shift: %-5s tree %5d registers, scan_clk latency mean %.1f ps, from %.1f to %.1f ps" \
    $tree [llength [dict get $registers $tree]] $mean $earliest $latest]
}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_top_stage cts_shift {FF}
write_db build/mte/cts/4_3_shift.odb
