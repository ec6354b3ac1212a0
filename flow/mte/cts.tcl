# Top clock tree

source flow/common/stage.tcl
source flow/common/clock.tcl
source flow/mte/helpers.tcl
source flow/mte/back.tcl
set_thread_count 4

# Load the slow corner alone
# The ideal latency and the boundary hold exceptions of the placement stage
# are not applied again. From here on the clocks are propagated.
read_db build/mte/place/3_place.odb
read_top_corner SS
read_constraints constraints/mte_func.sdc
set_flow_defaults

# Estimate clock wires on M5
# The platform's clock wire resistance (51 ohm/um) is far above that of
# M4 to M7, where the trees are routed.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Move the clock muxes to LVT
# They scale across corners like the tree and the padding then. The
# clk_seq buffer stays RVT, because the constraints find it by that master.
foreach cell [get_cells -hierarchical -filter "ref_name =~ AO22*_R" {*u_host_mux* *u_seq_mux* *u_hclk_mux*}] {
  set master [get_property $cell ref_name]
  replace_cell $cell [regsub {_R$} $master _L]
  puts "clock: [get_full_name $cell] from $master to [get_property $cell ref_name]"
}

# Take the SRAMs, the partitions and the clk_seq divider off the tree
# The builder would give the macros a tree of their own, clocked far from
# the registers, and it ignores the latency that the partitions need on
# their pins. The divider, as the source of clk_seq, clocks from the root.
set host_net [clock_mux_net *u_host_mux*]
set srams [macro_insts fakeram_256x64]
set partitions [lsort -command compare_names [macro_insts mte_pc]]
set sram_pins [lmap sram $srams {$sram findITerm clk}]
set partition_pins [lmap partition $partitions {$partition findITerm clk_host}]
set divider_pin [sta::sta_to_db_pin [get_pins -of_objects [get_cells -hierarchical *seq_clock_q*] -filter "name == CLK"]]
foreach iterm [concat $sram_pins $partition_pins [list $divider_pin]] {
  if {[$iterm getNet] ne $host_net} {
    error "clock: [[$iterm getInst] getName] is not clocked from [$host_net getName]"
  }
  $iterm disconnect
}
puts "clock: [llength $sram_pins] SRAMs, [llength $partition_pins] partitions and the clk_seq divider taken off the tree"

# Build the trees
# The builder gives the clock gates a tree of their own on each clock, and
# a tree below each gate. clk_seq starts at its mux, hclk at its own.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -dont_use_dummy_load -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang the SRAMs on the clk_host register tree
hang_on_leaves $sram_pins clk_host

# Clock the divider from the root
$divider_pin connect $host_net

# Drive each partition's clk_host pin from the root through buffers of its own
# The partitions must be reached earlier than the top's registers by their
# own insertion. The balance stage pads these chains or the register tree.
foreach partition $partitions iterm $partition_pins {
  $iterm connect $host_net
  set chain [drive_clock_pin $host_net $iterm BUFx12f_ASAP7_75t_L 80 [$partition getName]_clock_chain]
  puts "clock: [$partition getName] driven through [llength $chain] buffers"
}
detailed_placement
check_legal

# Check the stage
estimate_parasitics -placement
report_top_clocks tree SS
report_top_stage tree {SS}
file mkdir build/mte/cts
write_db build/mte/cts/4_1_tree.odb
