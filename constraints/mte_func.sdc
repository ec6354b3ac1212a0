# Engine top, functional mode

source /opt/signoff/sdc.tcl

# clk_host
create_clock -name clk_host -period 909 [get_ports clk_host]
set_clock_uncertainty -setup 27.3 [get_clocks clk_host]
set_clock_uncertainty -hold 8 [get_clocks clk_host]

# clk_seq
# Define clk_seq on the buffer that follows the divide-by-4 register, because
# the tree builder fails on a clock created on the register's own output.
set seq_buffer [get_cells -hierarchical -filter "ref_name == BUFx4_ASAP7_75t_R" *seq*u_buf]
create_generated_clock -name clk_seq -source [get_ports clk_host] -master_clock clk_host \
  -divide_by 4 [get_pins -of_objects $seq_buffer -filter "direction == output"]
set_clock_uncertainty -setup 109.1 [get_clocks clk_seq]
set_clock_uncertainty -hold 8 [get_clocks clk_seq]

# hclk
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Mode
# Hold scan_mode and scan_en low, which defines the functional mode and
# selects the functional clocks at every clock mux. The tester holds
# scan_en low for the whole of this mode, so its paths are not timed here.
# Shift paths are timed in the shift mode, where scan_en is held high, and
# the change between shift and capture falls in the capture cycle, which is
# not a timed mode.
set_case_analysis 0 [get_ports {scan_mode scan_en}]
# Hold scan_clk low, since it is stopped in functional mode.
set_case_analysis 0 [get_ports scan_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# PHY port
set host_reference [at_mean_arrival clk_host]
set phy_inputs [get_ports {dfi_rddata[*] dfi_rddata_valid[*]}]
set_input_delay {*}$host_reference -max 590 $phy_inputs
set_input_delay {*}$host_reference -min 0 $phy_inputs
set phy_outputs [get_ports -filter "direction == output" dfi_*]
set_output_delay {*}$host_reference -max 590 $phy_outputs
set_output_delay {*}$host_reference -min 0 $phy_outputs

# clk_seq phase, at 40% of clk_host like the fail record beside it
set_output_delay {*}$host_reference -max 363.6 [get_ports seq_phase]
set_output_delay {*}$host_reference -min 0 [get_ports seq_phase]

# AHB-Lite port
set hclk_reference [at_mean_arrival hclk]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$hclk_reference -max 1800 $ahb_inputs
set_input_delay {*}$hclk_reference -min 0 $ahb_inputs
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$hclk_reference -max 1800 $ahb_outputs
set_output_delay {*}$hclk_reference -min 0 $ahb_outputs

# Fail record port
set seq_reference [at_mean_arrival clk_seq]
set_input_delay {*}$seq_reference -max 1454.4 [get_ports fail_ready]
set_input_delay {*}$seq_reference -min 0 [get_ports fail_ready]
set fail_outputs [get_ports {fail_valid fail_data[*]}]
set_output_delay {*}$seq_reference -max 1454.4 $fail_outputs
set_output_delay {*}$seq_reference -min 0 $fail_outputs

# Scan port
set_input_delay {*}$host_reference -max 363.6 [get_ports {scan_in[*]}]
set_input_delay {*}$host_reference -min 0 [get_ports {scan_in[*]}]

# The top's last chain ends on the hclk tree, so its output counts from
# hclk. The other chains end on clk_host or clk_seq registers, or in a
# partition.
set host_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
  scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]
  scan_out[20] scan_out[21]}]
set_output_delay {*}$host_reference -max 363.6 $host_chain_outputs
set_output_delay {*}$host_reference -min 0 $host_chain_outputs
set_output_delay {*}$hclk_reference -max 363.6 [get_ports {scan_out[5]}]
set_output_delay {*}$hclk_reference -min 0 [get_ports {scan_out[5]}]

# Reset inputs
set_input_delay {*}$host_reference 0 [get_ports rst_n]
set_input_delay {*}$hclk_reference 0 [get_ports hresetn]
# Both edges of rst_n pass a two-flop synchronizer on clk_host, and both
# edges of hresetn one on hclk; no register resets asynchronously. Only the
# delay to the first stage is bounded.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# hclk crossings
# hclk is asynchronous to the clk_host family. The groups keep -allow_paths so
# that the bounds below still apply.
set_clock_groups -asynchronous -allow_paths -group [get_clocks hclk] \
  -group [get_clocks {clk_host clk_seq}]
# Bound each crossing by the faster clock's period. Data crosses stable behind
# a synchronized handshake, and single bits go to two-stage synchronizers.
# No path runs from hclk to clk_host.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks hclk]
set_max_delay 3636 -ignore_clock_latency -from [get_clocks clk_seq] -to [get_clocks hclk]
set_max_delay 3636 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_seq]
# Drop hold on the same crossings, since the receiving side synchronizes.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {clk_host clk_seq}]
set_false_path -hold -from [get_clocks {clk_host clk_seq}] -to [get_clocks hclk]

# Shift endpoints
# In this mode scan_en holds the scan enable of every scan flop at 0, so each
# flop loads its data input and its scan input is not selected. The library's
# scan flops still carry a hold check on the scan input with no condition,
# besides those conditioned on a high enable, and with it the chains' hops
# were held to the functional clocks (at the seventh tree's balance stage, FF
# on the placement estimate, 818 scan inputs missed hold by up to 61.0 ps,
# and the hold repairs buffered them in this mode as well as in shift mode).
# The hops' hold is timed in shift mode, on the trees that carry scan_clk, so
# it is not timed here. Proof: the scan flops' state function is IQN = !D*!SE
# + !D*!SI + SE*!SI, which with SE at 0 is !D, so the scan input cannot
# change what the flop loads. Each flop's enable is checked for the constant
# 0 first; a flop whose enable is not held keeps its checks. Setup stays
# timed, so that the chains' changes of clock keep their crossing bound, and
# so does hold from the ports, which keep their budgets. A netlist before
# scan insertion has no scan flop and keeps every check.
set shift_pins {}
set held_flops 0
set scan_enables {}
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if {[llength $scan_flops] > 0} {
  set scan_enables [get_pins -of_objects $scan_flops -filter "name == SE"]
}
foreach enable $scan_enables {
  if {[sta::pin_sim_logic_value $enable] ne "0"} continue
  incr held_flops
  lappend shift_pins [get_pins -of_objects [get_cells -of_objects $enable] -filter "name == SI"]
}
if {[llength $scan_enables] > 0 && $held_flops == 0} {
  error "mte_func.sdc: no scan flop has its enable held at 0"
}
puts "mte_func.sdc: scan inputs of $held_flops scan flops not timed in functional mode"
if {[llength $shift_pins] > 0} {
  set_false_path -hold -from [all_registers] -to $shift_pins
}
