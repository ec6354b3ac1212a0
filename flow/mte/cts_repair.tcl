# Top clock tree balance and repair

source flow/common/stage.tcl
source flow/common/clock.tcl
source flow/mte/helpers.tcl
source flow/mte/back.tcl
source flow/mte/balance.tcl
set_thread_count 8

# Load the slow corner alone
# With both corners in one session, the fast corner takes the slow
# corner's latency up to the clk_seq divider. Setup is repaired here at the
# slow corner, and hold at the fast corner in a session of its own.
read_db build/mte/cts/4_1_tree.odb
read_top_corner SS
set ::clock_tree_built 1
read_constraints constraints/mte_func.sdc
set_flow_defaults
set_clock_wire_rc
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
report_top_clocks tree SS

# Route the tree globally
# The branches are balanced on the global route's wires, with the route
# stage's layers and derates and without the tree's non-default rules,
# which that stage takes off too (flow/mte/global_route.tcl gives the
# reasons). The sixth tree, balanced on placement estimates, reached the
# global route with its gated branches' means spread from 626 to 728 ps
# at SS, and the hold misses at FF that followed took 1,760 endpoints.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
route_clock_parasitics
report_top_clocks tree_route SS

# Move late clock gates to earlier nets
# A gate is moved when its registers lie more than 15 ps after the mean of
# its clock's registers. The nets that the gates leave lose the buffers
# that drove them alone.
set left {}
foreach clock {clk_host clk_seq} {
  lappend left {*}[rehang_late_gates $clock 15.0 60.0]
}
puts "clock: [remove_unloaded_buffers $left] buffers left without loads removed"
route_clock_parasitics

# Take delay off the free registers where they lie late
foreach clock {clk_host clk_seq} {
  unpad_free_branch $clock 15.0 17.0
}
report_top_clocks rehung SS

# Balance the branches of each clock
# clk_host and clk_seq on the route's wires, hclk on the estimate.
set padding {}
foreach clock {clk_host clk_seq} {
  lappend padding {*}[balance_routed_branches $clock]
}
report_top_clocks balanced_route SS
estimate_parasitics -placement
lappend padding {*}[balance_clock_branches hclk]
estimate_parasitics -placement
report_top_clocks balanced SS

# Find the common latency
# The partitions' registers clock at their pin's arrival plus their own
# insertion, and the clk_host registers must meet the latest of them.
set insertion [partition_insertion [partition_view SS]]
set partition_cells [get_cells -filter "ref_name == mte_pc" *]
set partition_pins [get_pins -of_objects $partition_cells -filter "name == clk_host"]
lassign [latency_spread [clock_sinks clk_host]] host_mean
set target $host_mean
foreach pin $partition_pins {
  set target [expr {max($target, [clock_latency $pin] + $insertion)}]
}
puts [format "clock: partition insertion %.1f ps, clk_host %.1f ps, target %.1f ps" $insertion $host_mean $target]

# Delay the clk_host register tree to the target
# Its root buffer is the mux's load beside the divider and the partition
# trunk.
set host_net [clock_mux_net *u_host_mux*]
set root_pins {}
foreach iterm [$host_net getITerms] {
  set name [[$iterm getInst] getName]
  if {[$iterm isOutputSignal] || [string match *seq_clock_q* $name] || [string match *_clock_trunk* $name]} continue
  lappend root_pins [get_pins $name/[[$iterm getMTerm] getName]]
}
lappend padding {*}[pad_clock_pins $root_pins [clock_sinks clk_host] BUFx12f_ASAP7_75t_L 15 $target clk_host_delay]
lassign [latency_spread [clock_sinks clk_host]] host_mean

# Delay the clk_seq tree to the clk_host registers
# clk_seq exchanges data with clk_host in one cycle. Where its tree is the
# later one, nothing here can bring it earlier, and the offset is reported.
set seq_net [clock_mux_net *u_seq_mux*]
set seq_pins {}
foreach iterm [$seq_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lappend seq_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
lappend padding {*}[pad_clock_pins $seq_pins [clock_sinks clk_seq] BUFx12f_ASAP7_75t_L 15 $host_mean clk_seq_delay]
lassign [latency_spread [clock_sinks clk_seq]] seq_mean
puts [format "clock: clk_seq %+.1f ps from the clk_host registers" [expr {$seq_mean - $host_mean}]]

# Delay each partition's pin to the clk_host registers less its insertion,
# plus an offset that holds the levels together at FF
# The padding goes in front of the chain's last buffer, beside the pin.
# The partition's inside is all cells and scales from SS to FF by 0.56
# (425.9 to 237.6 ps in its views); the top's branches carry more wire and
# scale by 0.60 to 0.67. Balanced at SS, the ninth pass's partitions'
# registers landed 19 to 32 ps before the top's clk_host registers at FF
# on the global route's wires, and the partitions' outputs into the top's
# registers were the largest class of FF hold misses (1,023 endpoints,
# worst -74.8 ps). The partitions' registers are therefore placed 40 ps
# after the top's at SS, about level with them at FF. On that pass's
# wires the margins this spends were: setup from the partitions' outputs
# at SS +78.3 ps at worst, hold into the partitions' inputs at FF +61.0
# ps at worst; setup into the partitions' inputs at SS (-36.9 ps) gains
# the 40 ps.
set partition_offset 40.0
foreach pin $partition_pins {
  set last [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set name [get_full_name [get_cells -of_objects $pin]]
  lappend padding {*}[pad_clock_pins [get_pins [get_full_name $last]/A] $pin BUFx4_ASAP7_75t_L 20 \
    [expr {$host_mean - $insertion + $partition_offset}] ${name}_clock_delay]
}

# Delay each SRAM chain to 20 ps before the clk_host registers
# Each SRAM input needs about 55 ps of hold at every corner, and the SRAM
# read data gets the 20 ps back on its way to the partitions.
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *] -filter "name == clk"]
set chains {}
foreach pin $sram_pins {
  dict lappend chains [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {net pins} $chains {
  set last [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
  # insert_buffer puts the padding in the load's hierarchy, so the name is
  # given without a path; with one, the path stood twice in the name, and
  # sign-off's readers of the parasitics could not find those buffers.
  set name [regsub {_clock_chain.*$} [lindex [split [get_full_name $last] /] end] {}]
  lappend padding {*}[pad_clock_pins [get_pins [get_full_name $last]/A] $pins BUFx4_ASAP7_75t_L 20 \
    [expr {$host_mean - 20}] ${name}_clock_delay]
}

# Delay each north strip chain to the clk_host registers
# The chain's last buffer drives the strip's leaf buffers. The padding goes
# in front of it and is measured on the registers behind those leaves.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match north_clock_*_clock_chain* [$inst getName]]} continue
  set leaves {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match north_clock_* [[$iterm getInst] getName]]} {
      lappend leaves [$iterm getInst]
    }
  }
  if {![llength $leaves]} continue
  set sinks {}
  foreach leaf $leaves {
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {![llength $sinks]} continue
  set name [regsub {_clock_chain.*$} [$inst getName] {}]
  lappend padding {*}[pad_clock_pins [get_pins [$inst getName]/A] $sinks BUFx4_ASAP7_75t_L 20 \
    $host_mean ${name}_clock_delay]
}
estimate_parasitics -placement
report_top_clocks padded SS

# Lock the padding in place
# Legalizing the hold buffers below would otherwise spread the chains.
foreach name $padding {
  [sta::sta_to_db_inst [get_cells $name]] setPlacementStatus LOCKED
}

# Time the ports against the padded tree
read_constraints constraints/mte_func.sdc
estimate_parasitics -placement
report_top_stage tree {SS}

# Repair setup at this corner
repair_timing -setup -setup_margin 10 -repair_tns 100

# Repair hold at this corner with the platform's hold buffers
# The SRAM inputs need about 55 ps of hold, which the HB cells give in one
# or two cells.
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 10

# Recover the setup that hold buffers took on shared paths
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
detailed_placement -max_displacement {500 200}
check_legal

# Check the stage
estimate_parasitics -placement
check_constrained
check_supplies
report_top_clocks cts SS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_top_stage cts {SS}
write_db build/mte/cts/4_2_repair.odb
