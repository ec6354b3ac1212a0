# Engine top, scan shift mode

source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode
# Hold scan_mode and scan_en high, which defines shift mode. Every clock mux
# then passes scan_clk, and every register takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# Hold the functional clocks low, since they are stopped in shift mode.
set_case_analysis 0 [get_ports {clk_host hclk}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Scan port
set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_reference -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_reference -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -min 0 [get_ports {scan_out[*]}]

# Functional ports
# Time the functional ports on scan_clk too. They carry no shift data, but
# their registers toggle with it and the same budget keeps them bounded.
set functional_inputs [get_ports -filter "direction == input" {dfi_* ahb_* fail_ready}]
set_input_delay {*}$scan_reference -max 3000 $functional_inputs
set_input_delay {*}$scan_reference -min 0 $functional_inputs
set functional_outputs [get_ports -filter "direction == output" {dfi_* ahb_* fail_* seq_phase}]
set_output_delay {*}$scan_reference -max 3000 $functional_outputs
set_output_delay {*}$scan_reference -min 0 $functional_outputs

# Reset inputs
set_input_delay {*}$scan_reference 0 [get_ports {rst_n hresetn}]
# Both edges of rst_n pass a two-flop synchronizer on clk_host, and both
# edges of hresetn one on hclk; no register resets asynchronously. Only the
# delay to the first stage is bounded.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Capture endpoints
# In shift mode scan_en holds the scan enable of every scan flop at 1, so
# each flop loads its scan input and its data input is not selected. The
# library's scan flops still carry a hold check on the data input with no
# condition, besides those conditioned on a low enable, and with it the
# capture paths into the data inputs were held to scan_clk in this mode (at
# the seventh tree's balance stage, FF on the placement estimate, 1,615 data
# inputs missed hold by up to 174.2 ps, against 818 scan inputs by up to 61.0
# ps). A capture is taken in func settings, whose constraints time it, and
# not on scan_clk (specification, Test), so the data inputs' hold is not
# timed here. Proof: the scan flops'
# state function is IQN = !D*!SE + !D*!SI + SE*!SI, which with SE at 1 is
# !SI, so the data input cannot change what the flop loads. Each flop's
# enable is checked for the constant 1 first; a flop whose enable is not held
# keeps its checks. The SRAMs are on no chain and what they store during
# shift is not read by it, so their inputs' hold is not timed here either;
# their clock pins stay timed as clock sinks. Setup stays timed, and so does
# hold from the ports, which keep their budgets. A netlist before scan
# insertion has no scan flop and keeps every check.
set capture_pins {}
set held_flops 0
set scan_enables {}
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if {[llength $scan_flops] > 0} {
  set scan_enables [get_pins -of_objects $scan_flops -filter "name == SE"]
}
foreach enable $scan_enables {
  if {[sta::pin_sim_logic_value $enable] ne "1"} continue
  incr held_flops
  lappend capture_pins [get_pins -of_objects [get_cells -of_objects $enable] -filter "name == D"]
}
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] \
  -filter "direction == input && name != clk"]
if {[llength $scan_enables] > 0 && $held_flops == 0} {
  error "mte_shift.sdc: no scan flop has its enable held at 1"
}
puts "mte_shift.sdc: data inputs of $held_flops scan flops and [llength $sram_inputs] SRAM inputs not timed in shift mode"
if {[llength $capture_pins] + [llength $sram_inputs] > 0} {
  set_false_path -hold -from [all_registers] -to [concat $capture_pins $sram_inputs]
}
