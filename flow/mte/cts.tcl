# Top clock tree

source flow/common/stage.tcl
source flow/common/clock.tcl
source flow/mte/helpers.tcl
source flow/mte/back.tcl
set_thread_count 8

# Load the slow corner alone
# The ideal latency and the boundary hold exceptions of the placement stage
# are not applied again. From here on the clocks are propagated.
read_db build/mte/place/3_place.odb
read_top_corner SS
read_constraints constraints/mte_func.sdc
set_flow_defaults

# Estimate clock wires as they are routed
set_clock_wire_rc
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

# Size the clock gates up, in LVT
# On this die an ICGx1 drives its own tree's root wire with up to 260 ps of
# slew, and the clk_seq registers behind their gates would clock 250 ps
# after the clk_host registers.
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICGx1_*" *] {
  replace_cell $cell ICGx3_ASAP7_75t_L
}

# Move the clk_seq mux beside the clk_host mux
# Placement put the clk_seq mux, the divider and its buffer in the north
# strip, up to 190 um from the clk_host mux, and the builder then ran the
# clk_seq tree from there back down to the sequencer in the south band. The
# divider and its buffer follow below, once the tree is built.
set host_mux [sta::sta_to_db_inst [get_cells -hierarchical -filter "ref_name =~ AO22*" *u_host_mux*]]
foreach cell [get_cells -hierarchical -filter "ref_name =~ AO22* || ref_name =~ INV*" *u_seq_mux*] {
  [sta::sta_to_db_inst $cell] setLocation {*}[$host_mux getLocation]
  puts "clock: [get_full_name $cell] moved beside [$host_mux getName]"
}
estimate_parasitics -placement

# Move the clk_seq divider's fan-in beside the clk_host mux
# The divider clocks from the root, about 550 ps before the clk_host
# registers at SS, so the registers and gates that feed its data lose that
# much of their cycle. Placement left them in the north strip, up to 190 um
# from the mux, and that path was the worst setup path of the fifth pass
# (-155.6 ps at SS). Beside the divider, they reach it over local wires, and
# their other loads, all clocked on the register tree, keep a full cycle.
# Each cell gets a place of its own, 1 um apart in a row above the mux:
# with two registers on one point, the tree builder dropped one of them
# from the tree (CTS-0179), and it was left unclocked.
set divider_data [sta::sta_to_db_pin [get_pins -of_objects [get_cells -hierarchical *seq_clock_q*] -filter "name == D"]]
lassign [$host_mux getLocation] mux_x mux_y
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set index 0
foreach inst [fanin_cone $divider_data] {
  $inst setLocation [expr {$mux_x + int(($index % 8 - 4) * $dbu)}] [expr {$mux_y + int((1 + $index / 8) * 0.54 * $dbu)}]
  puts "clock: [$inst getName] ([[$inst getMaster] getName]) moved beside [$host_mux getName]"
  incr index
}
estimate_parasitics -placement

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
# a tree below each gate. clk_seq starts at its mux and hclk at its own,
# and in shift mode scan_clk takes all three trees through the muxes.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -dont_use_dummy_load -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer the roots beside the muxes
# The builder places its root buffers amid their sinks, up to 90 um from
# the mux, and an AO22 alone on those wires took 160 ps.
buffer_clock_root $host_net BUFx12f_ASAP7_75t_L clk_host_root_buffer
buffer_clock_root [clock_mux_net *u_seq_mux*] BUFx12f_ASAP7_75t_L clk_seq_root_buffer


# Clock the divider from the mux, and move the clk_seq source beside it
# The builder moves each mux to the root of its tree, away from where
# placement left the divider. The divider's output also feeds a scan chain,
# whose wire gets a buffer of its own. The divider and its inverter are
# sized up in LVT, and the wire buffers that placement put before the
# clk_seq mux are taken out.
$divider_pin connect $host_net
set divider [$divider_pin getInst]
set divider_net [[$divider findITerm QN] getNet]
set seq_buffer [sta::sta_to_db_inst [get_cells -hierarchical -filter "ref_name =~ BUF*" *u_seq_buf*]]
set source_cells [list $divider $seq_buffer]
set scan_loads {}
foreach iterm [$divider_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[regexp {^INV} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] eq [[$seq_buffer findITerm A] getNet]} {
    lappend source_cells $inst
    replace_cell [get_cells [$inst getName]] INVx4_ASAP7_75t_L
  } else {
    lappend scan_loads $iterm
  }
}
replace_cell [get_cells [$divider getName]] SDFHx4_ASAP7_75t_L
foreach inst $source_cells {
  $inst setLocation {*}[$host_mux getLocation]
  puts "clock: [$inst getName] moved beside [$host_mux getName]"
}
estimate_parasitics -placement
if {[llength $scan_loads]} {
  set x 0.0
  set y 0.0
  foreach iterm $scan_loads {
    lassign [pin_centre $iterm] load_x load_y
    set x [expr {$x + $load_x / [llength $scan_loads]}]
    set y [expr {$y + $load_y / [llength $scan_loads]}]
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$divider_net getName]] \
    -load_pins [lmap iterm $scan_loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
    -location [pin_centre [$divider findITerm QN]] -buffer_name seq_clock_scan -net_name seq_clock_scan_net
  estimate_parasitics -placement
}
set seq_net [[$seq_buffer findITerm Y] getNet]
while {1} {
  set wire ""
  foreach iterm [$seq_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set wire [$iterm getInst]
    }
  }
  if {$wire eq ""} break
  set wire_net [[$wire findITerm Y] getNet]
  set loads [lmap iterm [$wire_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  puts "clock: [$wire getName] taken out before [llength $loads] loads"
  odb::dbInst_destroy $wire
  foreach iterm $loads {
    $iterm connect $seq_net
  }
  odb::dbNet_destroy $wire_net
}
estimate_parasitics -placement

# Drive each partition's clk_host pin from the mux through buffers of its own
# The partitions must be reached earlier than the top's registers by their
# own insertion. A trunk buffer beside the mux drives a chain to each pin,
# and the balance stage pads these chains or the register tree. The
# partitions, the SRAMs and the north strip each get a trunk buffer of their
# own. One trunk net for all three ran 401 um to 18 chains and routed at
# 8.7 kOhm and 87 fF, 80 ps slower than its estimate (fourth tree). Chain
# buffers stand 60 um apart, since nets over 100 um set the routed trees'
# tail.
set chain_spacing 60
foreach iterm [concat $partition_pins $sram_pins] {
  $iterm connect $host_net
}
estimate_parasitics -placement
set partition_trunk [buffer_clock_root $host_net BUFx12f_ASAP7_75t_L partition_clock_trunk $partition_pins]
set sram_trunk [buffer_clock_root $host_net BUFx12f_ASAP7_75t_L sram_clock_trunk $sram_pins]
foreach partition $partitions iterm $partition_pins {
  set chain [drive_clock_pin $partition_trunk $iterm BUFx12f_ASAP7_75t_L $chain_spacing [$partition getName]_clock_chain]
  puts "clock: [$partition getName] driven through [llength $chain] buffers"
}

# Drive each SRAM pair from the trunk through buffers of its own
# Hung on the nearest register leaf, an SRAM clocked 85 to 110 ps after the
# clk_host registers at FF, and hold repair on its inputs ran out of
# buffers. The pairs of the north row and the two SRAMs of each ECC column
# share a chain, which the balance stage pads to the registers.
set sram_groups {}
foreach sram $srams iterm $sram_pins {
  lassign [sram_lane $sram] pc bank
  set group [expr {$bank < 4 ? "sram_pc${pc}_pair[expr {$bank / 2}]" : "sram_ecc_[expr {$pc < 2 ? "west" : "east"}]"}]
  dict lappend sram_groups $group $iterm
}
dict for {group iterms} $sram_groups {
  set chain [drive_clock_pin $sram_trunk [lindex $iterms 0] BUFx12f_ASAP7_75t_L $chain_spacing ${group}_clock_chain]
  set chain_net [[lindex $iterms 0] getNet]
  foreach iterm [lrange $iterms 1 end] {
    $iterm disconnect
    $iterm connect $chain_net
  }
  estimate_parasitics -placement
  puts "clock: $group, [llength $iterms] SRAMs, driven through [llength $chain] buffers"
}

# Drive the north strip's register leaves from the trunk
# The builder reached the registers in the strip above the SRAM row over
# one long wire from the south band, and they clocked up to 637.6 ps, 60 to
# 80 ps after the other clk_host registers (third tree at SS). The leaf
# buffers in the strip are taken off that wire and driven, in clusters
# along the strip, by chains of their own from the trunk, which the balance
# stage pads to the registers. A cluster spans at most 60 um. The buffers
# left without loads are removed.
set strip_y 0
foreach sram $srams {
  set strip_y [expr {max($strip_y, [[$sram getBBox] yMax] / double([[ord::get_db_block] getDbUnitsPerMicron]))}]
}
set north_leaves [north_clock_leaves $host_net $strip_y]
set clusters [cluster_by_x $north_leaves 60.0]
set old_nets {}
set firsts {}
foreach cluster $clusters {
  foreach leaf $cluster {
    set iterm [$leaf findITerm A]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  set first [[lindex $cluster 0] findITerm A]
  $first connect $host_net
  lappend firsts $first
}
estimate_parasitics -placement
set north_trunk [buffer_clock_root $host_net BUFx12f_ASAP7_75t_L north_clock_trunk $firsts]
set index 0
foreach cluster $clusters first $firsts {
  set chain [drive_clock_pin $north_trunk $first BUFx12f_ASAP7_75t_L $chain_spacing north_clock_${index}_clock_chain]
  set chain_net [$first getNet]
  foreach leaf [lrange $cluster 1 end] {
    [$leaf findITerm A] connect $chain_net
  }
  estimate_parasitics -placement
  puts "clock: north strip cluster $index, [llength $cluster] leaf buffers, driven through [llength $chain] buffers"
  incr index
}
set removed [remove_unloaded_buffers [lsort -unique $old_nets]]
estimate_parasitics -placement
puts "clock: [llength $north_leaves] north strip leaf buffers moved, $removed buffers without loads removed"

# Buffer the clock nets that are still long
# A routed clock net over 100 um came out two to four times slower than its
# estimate, with the slew to match, and those nets set the tail of every
# tree (fourth tree).
repair_clock_nets -max_wire_length 100
estimate_parasitics -placement

# Legalize the new cells
# The builder leaves some buffers over the partitions, which have no rows,
# so a buffer can move 60 um.
detailed_placement -max_displacement {500 200}
check_legal

# Check the stage
estimate_parasitics -placement
report_top_clocks tree SS
report_top_stage tree {SS}
file mkdir build/mte/cts
write_db build/mte/cts/4_1_tree.odb
