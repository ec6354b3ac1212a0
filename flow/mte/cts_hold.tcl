# Top hold repair at the fast corner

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

# Load the fast corner alone
# Loaded with the slow corner, clk_seq would take the slow corner's latency
# up to the divider and show hold misses that sign-off, one corner at a
# time, does not see.
read_db build/mte/cts/4_3_shift.odb
read_top_corner FF
set ::clock_tree_built 1
read_constraints constraints/mte_func.sdc
set_flow_defaults
set_clock_wire_rc
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
report_top_clocks before_hold FF
report_top_stage before_hold {FF}

# Repair hold with LVT buffers
# The slow corner is not loaded here. HB cells added here took 110 to 250 ps
# each there and left a setup TNS of -167 ns at the slow corner, against
# -26 ns with LVT buffers. The SRAM view is typical only, so its inputs ask
# the same hold here.
# The trees are balanced on the global route's wires (cts_repair.tcl), so
# hold is judged on them too: the design is routed globally, and the
# repair reads the route's parasitics for the nets it leaves alone and
# estimates its own from placement, as the route stage's repair at SS
# does. On the estimate the balanced clk_seq gated registers read 70 ps
# after its free ones, a skew that the route does not have.
set_dont_use [get_lib_cells {BUF*_R BUF*_SL}]
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
global_route -allow_congestion -congestion_iterations 15
read_clock_route_parasitics build/mte/cts/hold_route_FF.spef build/mte/cts/hold_clock_FF.spef
report_top_clocks before_hold_route FF
report_top_stage before_hold_route {FF}
repair_timing -hold -hold_margin 10
detailed_placement -max_displacement {500 200}
check_legal

# Check the stage
# Placement estimates, so that the figures compare with the earlier trees.
estimate_parasitics -placement
check_constrained
check_supplies
report_top_clocks cts_hold FF
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_top_stage cts_hold {FF}
write_db build/mte/cts/4_cts.odb
