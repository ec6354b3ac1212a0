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
# 117.8 ps, first pass with the same tree), so hold is repaired on these
# wires. Pin access is left to the detailed router.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
global_route -congestion_report_file build/mte/route/congestion_hold.rpt -allow_congestion \
  -congestion_iterations 15
estimate_parasitics -global_routing
report_top_clocks before_hold FF
report_top_stage before_hold {FF}

# Repair hold with LVT buffers
# As at the clock tree stage, HB cells and the slower threshold voltages'
# buffers would cost setup at the slow corner, which is not loaded here.
global_route -start_incremental
set_dont_use [get_lib_cells {BUF*_R BUF*_SL}]
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_legal
global_route -end_incremental -congestion_report_file build/mte/route/congestion_hold_repair.rpt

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

# Check the stage
estimate_parasitics -global_routing
check_constrained
report_top_clocks global_route FF
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_top_stage global_route {FF}
write_db build/mte/route/5_1_grt.odb
