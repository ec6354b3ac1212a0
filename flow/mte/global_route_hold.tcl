# Top hold repair on the global route, and fill

source flow/common/stage.tcl
source flow/common/clock.tcl
source flow/mte/helpers.tcl
source flow/mte/back.tcl
set_thread_count 4

# Load the fast corner alone
# Loaded with the slow corner, clk_seq would take the slow corner's latency
# up to the divider, and hold between clk_seq and clk_host would read up to
# 40 ps off at this corner.
read_db build/mte/route/5_1_setup.odb
read_top_corner FF
set ::clock_tree_built 1
read_constraints constraints/mte_func.sdc
set_flow_defaults

# Route again with the setup session's settings
# The clock trees' skew on the global route's wires was twice that on the
# clock tree stage's estimates (free clk_host registers 236.6 against
# 117.8 ps, first pass with the same tree), so hold is judged on these
# wires. Pin access is left to the detailed router.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
global_route -congestion_report_file build/mte/route/congestion_hold.rpt -allow_congestion \
  -congestion_iterations 15
estimate_parasitics -global_routing -spef_file build/mte/route/grt_FF.spef
report_top_clocks before_hold FF
report_top_stage before_hold {FF}

# Repair hold on these wires
# On the fifth tree's wires the tree stage's repair left hold misses that
# reached -92.4 ps at FF over 849 endpoints after detailed routing, since
# the free registers' tails grew by 50 to 70 ps from the estimate to the
# global route. A repair inside an incremental route (fourth tree) stood at
# -55.5 ps after ten minutes and 430 iterations, because every buffer
# rerouted its nets. Here the repair reads the global route's parasitics
# for the nets it leaves alone and estimates the nets it makes from
# placement, and the whole design is routed again afterwards. The margin
# of 10 ps is kept for the detailed router's detours. LVT buffers only, as
# at the tree stage, since the slow corner is not loaded.
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
set_dont_use [get_lib_cells {BUF*_R BUF*_SL}]
puts "route: hold repair start [clock format [clock seconds] -format %T]"
# The repair is bounded at 800 iterations. On the sixth tree it took TNS
# from -18,084.8 to -3,536.6 ps in its first 550 iterations (35 minutes),
# and then stalled: its worst endpoint stayed at -30.6 ps from iteration
# 390 on, and the last 460 iterations added about 450 buffers for 25 ps of
# TNS before the run was stopped. What the bound leaves is reported here
# and left to the timing ECO on the routed database.
repair_timing -hold -hold_margin 10 -max_iterations 800 -verbose
puts "route: hold repair end [clock format [clock seconds] -format %T]"
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
puts [format "route: hold after repair at FF %.1f ps" [sta::worst_slack -corner FF -min]]
detailed_placement -max_displacement {500 200}
check_legal

# Fill the rows before detailed routing
# The decap cells draw M1 inside, so the router must see them. Each
# threshold voltage's rows take fillers of their own implant.
set fillers {}
foreach vt {L R SL} {
  foreach size {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement
check_supplies

# Route again with the hold buffers and the fill
global_route -congestion_report_file build/mte/route/congestion_after_hold.rpt -allow_congestion \
  -congestion_iterations 15

# Check the stage
estimate_parasitics -global_routing
check_constrained
report_top_clocks global_route FF
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_top_stage global_route {FF}
write_db build/mte/route/5_1_grt.odb
