# Top detailed route

source flow/common/stage.tcl
set_thread_count 10

read_db build/mte/route/5_1_grt.odb

# Route within M2 to M7, below the power layers
# Ten threads, since the top has eight times the partition's wiring. The
# fifth pass peaked at 32.8 GB on eight threads and took 109 minutes on a
# faster machine; ten leave a 47 GB machine room for one run of four
# threads beside it. Twenty rounds bound the run, and the violations left
# are reported.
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
