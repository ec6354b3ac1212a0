# Top final database

source flow/common/stage.tcl
source flow/mte/back.tcl
set_thread_count 4

read_db build/mte/route/5_2_route.odb
read_top_corner SS
set ::clock_tree_built 1
read_constraints constraints/mte_func.sdc
set_flow_defaults

# Join every supply pin, fill and taps included
check_supplies
check_legal

# Write the database, DEF and netlist
# Extraction drops the router's patches, so nothing here extracts.
file mkdir build/mte/final
write_db build/mte/final/6_final.odb
write_def build/mte/final/6_final.def
write_verilog build/mte/final/6_final.v
write_sdc build/mte/final/6_final.sdc
puts "final: wrote 6_final.odb, 6_final.def, 6_final.v and 6_final.sdc"
