# rdoq functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 909 [get_ports clk]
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
# Scan enable is held low in functional use. shift.sdc times the scan paths.
set_case_analysis 0 [get_ports scan_en]
# test_mode is held low in functional use, so the reset synchronisers are in the path.
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# West edge, transform side
set west_inputs [get_ports {in_valid in_hdr in_data[*]}]
set_input_delay {*}$clk_edge -max 400 $west_inputs
set_input_delay {*}$clk_edge -min 0 $west_inputs
set_output_delay {*}$clk_edge -max 400 [get_ports in_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports in_ready]

# East edge, entropy coder side
set east_outputs [get_ports {out_valid out_last out_data[*] out_tu_*}]
set_input_delay {*}$clk_edge -max 450 [get_ports out_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports out_ready]
set_output_delay {*}$clk_edge -max 450 $east_outputs
set_output_delay {*}$clk_edge -min 0 $east_outputs

# North edge, status and scan on clk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$clk_edge -max 450 [get_ports err_proto]
set_output_delay {*}$clk_edge -min 0 [get_ports err_proto]
set_input_delay {*}$clk_edge -max 450 $clk_scan_in
set_input_delay {*}$clk_edge -min 0 $clk_scan_in
set_output_delay {*}$clk_edge -max 450 $clk_scan_out
set_output_delay {*}$clk_edge -min 0 $clk_scan_out

# North edge, rate ring on ring_clk
set ring_inputs [get_ports {ring_in ring_shift ring_commit scan_in[16]}]
set ring_outputs [get_ports {ring_out scan_out[16]}]
set_input_delay {*}$ring_edge -max 4000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# rst_n is asynchronous at the pin and reaches only the first stage of its
# synchroniser here, so it is bounded to one clk period with no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 909
# rst_n is asynchronous at the pin. Its hold is not checked.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous at the pin and reaches only the first stage of its
# synchroniser here, so it gets the same bound as rst_n with no hold check.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 909
# ring_rst_n is asynchronous at the pin. Its hold is not checked.
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between ring_clk and clk
# The clocks are asynchronous. The commit request enters a synchroniser and the
# shadow table is copied only once that request is seen, so the data path is
# bounded to one clk period, well inside the two synchroniser stages.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 909
# Asynchronous clocks: hold between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The acknowledge returns to the ring through a synchroniser. One clk period
# keeps its delay small against the ring_clk period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 909
# Asynchronous clocks: hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
