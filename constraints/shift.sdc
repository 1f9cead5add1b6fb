# rdoq scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM models have a typical view only, so their arcs carry 10% each way.
set sram_cells [get_lib_cells {fakeram_256x128/fakeram_256x128 fakeram_256x64/fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Test controls
# Shift: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift: the reset synchronisers are bypassed, so rst_n and ring_rst_n act directly.
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Ports on clk, 4 ns each way
set clk_inputs [get_ports {in_valid in_hdr in_data[*] out_ready rst_n
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set clk_outputs [get_ports {in_ready out_valid out_last out_data[*] out_tu_* err_proto
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$clk_edge -max 4000 $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set_output_delay {*}$clk_edge -max 4000 $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs

# Ports on ring_clk, 4 ns each way
set ring_inputs [get_ports {ring_in ring_shift ring_commit ring_rst_n scan_in[16]}]
set ring_outputs [get_ports {ring_out scan_out[16]}]
set_input_delay {*}$ring_edge -max 4000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Crossings between ring_clk and clk
# The clocks stay asynchronous in shift. The bound and the missing hold check
# are those of the functional mode, for the same synchronised crossings.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 909
# Asynchronous clocks: hold between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Acknowledge back to the ring, bounded as in the functional mode.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 909
# Asynchronous clocks: hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
