# Top detailed route

source flow/common/stage.tcl
set_thread_count 14

read_db build/mte/route/5_1_grt.odb

# Route within M2 to M7, below the power layers
# Fourteen threads of the machine's fifteen, since the top has eight times
# the partition's wiring and the route runs alone. The fifth pass peaked at
# 32.8 GB on eight threads and the eleventh took 115 minutes on ten; the
# memory grows little with the threads. Twenty rounds bound the run, and
# the violations left are reported.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc build/mte/route/5_route_drc.rpt \
  -output_maze build/mte/route/maze.log \
  -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1

# Check antennas
# The platform's technology file has no antenna rules, so this reports
# nothing unless a rule is added.
check_antennas -report_file build/mte/route/antennas.rpt

if {![design_is_routed]} {
  error "route: the design has unrouted nets"
}
report_design_area
write_db build/mte/route/5_2_route.odb
