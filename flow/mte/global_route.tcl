# Top global route

source flow/common/stage.tcl
source flow/common/clock.tcl
source flow/mte/helpers.tcl
source flow/mte/back.tcl
set_thread_count 8

# Load the slow corner alone, since the fast corner's hold was repaired
# in a session of its own
read_db build/mte/cts/4_cts.odb
read_top_corner SS
set ::clock_tree_built 1
read_constraints constraints/mte_func.sdc
set_flow_defaults

# Route signals on M2 to M7, and keep M8 and M9 for power
set_routing_layers -signal M2-M7 -clock M4-M7

# Derate the layers' tracks for the detailed router
# M2 and M3 lose tracks to pin access and keep the stock 25%. M4 to M7 have
# no cell pins, and at 25% the router turned the crowding at the channel
# mouths into 5,025 of overflow (third clock tree, 15 rounds) on tracks
# that the detailed router can use. They keep 10%.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
pin_access

# Take the tree's non-default rules off
# While any overflow is left, the router lifts the double-spacing rule of
# one clock net at a time and starts its rip-up rounds again, which did not
# end on this die. The clock nets route at the default spacing instead.
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "route: non-default rule taken off $relaxed clock nets"

# Route and count the overflow
# The router's own table is the only account of overflow by layer, so the
# stage reads its total from there. Fifteen rounds of rip-up leave the
# overflow at the mouths of the channels, where more rounds took an hour
# for little gain, and detailed routing is left to settle the rest. A
# stage that starts detailed routing with overflow says so.
utl::teeStringBegin
global_route -congestion_report_file build/mte/route/congestion.rpt -allow_congestion \
  -congestion_iterations 15 -verbose
set log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
  error "route: no overflow total in the router's report"
}
puts "route: global route overflow $overflow"
if {$overflow > 0} {
  puts "route: WARNING: detailed routing starts with an overflow of $overflow, see build/mte/route/congestion.rpt"
}
estimate_parasitics -global_routing
report_top_stage global_route {SS}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
write_db build/mte/route/5_0_groute.odb

# Repair slew and setup on the routed estimates
# Slew and setup keep a margin for the detours of detailed routing. The
# hold buffers stay, since their corner is not loaded here; hold is
# repaired on the routed estimates at the fast corner in a session of its
# own (global_route_hold.tcl). The repairs read the global route's
# parasitics for the nets they leave alone and estimate the nets they make
# from placement, and the design is routed whole again afterwards, as in
# the hold stage. Inside an incremental route, each repeater rerouted its
# nets at once: on the seventh tree, which starts with an overflow of
# 2,995, repair_design had not finished its first 1,000 nets after 34
# minutes, every one of them spent in the router's maze search.
# The first pass's repair at -641.8 ps had not ended its slew pass after
# 15 minutes. Setup repair is bounded to five passes over the worst fifth
# of the endpoints, and what it leaves is reported below.
puts "route: repair_design start [clock format [clock seconds] -format %T]"
repair_design -slew_margin 20 -cap_margin 20 -verbose
puts "route: repair_timing start [clock format [clock seconds] -format %T]"
repair_timing -setup -setup_margin 10 -repair_tns 20 -max_passes 5 -skip_buffer_removal -verbose
puts "route: repair end [clock format [clock seconds] -format %T]"
detailed_placement
check_legal
global_route -allow_congestion -congestion_iterations 15 -congestion_report_file build/mte/route/congestion_repair.rpt

# Check the stage
# The netlist and the slow corner's parasitics let the flat skew script
# judge the trees on these wires before detailed routing.
estimate_parasitics -global_routing -spef_file build/mte/route/grt_SS.spef
write_verilog build/mte/route/grt.v
check_constrained
report_top_clocks global_route SS
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_top_stage global_route {SS}

# Repair hold at this corner on the routed estimates
# The fifth pass ended with hold at -62.3 ps at SS after detailed routing,
# where the tree stage's repair at this corner had left none on the
# placement estimates. The repair reads the global route's parasitics for
# the nets that it leaves alone and estimates its own nets from placement;
# the hold stage routes the whole design again before anything is judged
# on them. LVT buffers only, and setup at this corner is kept.
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
set_dont_use [get_lib_cells {BUF*_R BUF*_SL}]
puts "route: hold repair start [clock format [clock seconds] -format %T]"
repair_timing -hold -hold_margin 5 -verbose
puts "route: hold repair end [clock format [clock seconds] -format %T]"
detailed_placement -max_displacement {500 200}
check_legal
report_top_stage global_route_hold {SS}
write_db build/mte/route/5_1_setup.odb
