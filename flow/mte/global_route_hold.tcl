# Top hold repair on the global route, and fill

source flow/common/stage.tcl
source flow/common/clock.tcl
source flow/mte/helpers.tcl
source flow/mte/back.tcl
set_thread_count 8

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

# Keep the hold buffers off nets near a setup miss at SS
# This session does not load the slow corner, and the seventh tree's FF
# hold repair at the tree stage took SS setup from +6.7 to -76.3 ps on
# the DFI inputs (estimate), whose port registers clock about 40 ps after
# the clk_host mean at FF and 108 ps before it at SS. A buffer takes up to
# about twice as long at SS as at FF, so a session of its own lists the
# nets with less functional setup slack at SS, on the setup session's
# route parasitics, than twice the worst hold miss here, as the timing
# ECO does, and they take no buffer. What they keep of hold is reported
# below and left to the ECO on the routed database.
set worst_hold [sta::worst_slack -min]
set guard_margin [format %.1f [expr {max(0.0, -2.0 * $worst_hold)}]]
set guard_log build/mte/route/guard_SS.log
set guard_file build/mte/route/guard_SS.txt
exec env CHECK_MODE=func CHECK_CORNER=SS CHECK_DB=build/mte/route/5_1_setup.odb \
  CHECK_SPEF=build/mte/route/grt_SS.spef CHECK_LABEL=guard CHECK_NETS=$guard_file \
  CHECK_MARGIN=$guard_margin openroad -no_init -no_splash -threads 4 -exit \
  flow/mte/eco_check.tcl > $guard_log 2>@1
set file [open $guard_log]
set guard_lines [regexp -all -inline -line {^check.*$} [read $file]]
close $file
if {[llength $guard_lines] != 2} {
  error "route: the guard session's log $guard_log has no summary"
}
foreach line $guard_lines {
  puts "route: $line"
}
set file [open $guard_file]
set guarded [split [string trim [read $file]] \n]
close $file
set block [ord::get_db_block]
foreach net_name $guarded {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "route: guarded net $net_name is not in the database"
  }
  $net setDoNotTouch 1
}
puts "route: [llength $guarded] nets under $guard_margin ps of setup slack at SS take no hold buffer"

# Keep the route's wires on every net that the repair leaves alone
# The stage used to route the whole design again after the repair and the
# fill. On the eighth pass that last route detoured a clock net that the
# repair had not touched (clknet_5_3_0_clk_host_root_regs, 528 um of guides
# for 121 um of pin spread), and its registers' hold at FF went from +10.0
# to -166.2 ps. The route is now kept: its parasitics are read back over
# the placement estimate, the router tracks the nets that the repair, the
# legalizer and the fill change from here on, and only those are routed
# again at the end. The repair then reads, as before, the route's wires on
# the nets it leaves alone and the placement estimate on its own, without
# rerouting them at each edit.
estimate_parasitics -placement
read_spef build/mte/route/grt_FF.spef
puts [format "route: hold at FF %.1f ps on the route's parasitics read back" [sta::worst_slack -corner FF -min]]
global_route -start_incremental

set_dont_use [get_lib_cells {BUF*_R BUF*_SL}]
puts "route: hold repair start [clock format [clock seconds] -format %T]"
# The repair is bounded at 800 iterations. On the sixth tree it took TNS
# from -18,084.8 to -3,536.6 ps in its first 550 iterations (35 minutes),
# and then stalled: its worst endpoint stayed at -30.6 ps from iteration
# 390 on, and the last 460 iterations added about 450 buffers for 25 ps of
# TNS before the run was stopped. What the bound leaves is reported here
# and left to the timing ECO on the routed database.
# The repair may add buffers up to the design's own cell count. At the
# default of 20%, the eighth pass's tree-stage FF repair stopped
# (RSZ-0064) after 7,448 buffers at -48.9 ps on the links' response
# registers, which had 805.8 ps of setup slack; the same repair on that
# database with the bound at 100% reached its 10 ps margin in 2.3 minutes.
repair_timing -hold -hold_margin 10 -max_iterations 800 -max_buffer_percent 100 -verbose
puts "route: hold repair end [clock format [clock seconds] -format %T]"
foreach net_name $guarded {
  [$block findNet $net_name] setDoNotTouch 0
}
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

# Route the nets that changed since the route above
# The rest, the clock nets among them, keep their wires.
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file build/mte/route/congestion_after_hold.rpt
set log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
  error "route: no overflow total in the incremental route's report"
}
puts "route: overflow $overflow after the incremental route of the changed nets"

# Check the stage
estimate_parasitics -global_routing
check_constrained
report_top_clocks global_route FF
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_top_stage global_route {FF}
write_db build/mte/route/5_1_grt.odb
