# Top hold repair at the fast corner

source flow/common/stage.tcl
source flow/common/clock.tcl
source flow/mte/helpers.tcl
source flow/mte/back.tcl
set_thread_count 4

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
estimate_parasitics -global_routing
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
