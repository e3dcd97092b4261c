# umq_filter, scan shift mode (ps, fF)

# Clocks
# Both clocks are driven at 100 MHz from their own pins during shift.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have a typical view only, so their delays get 10% each way.
# They are found by name, so that the same constraints serve the derivative with
# one log macro, whose fakeram7_256x256 the base does not have.
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# Core ports and chains 0 to 6
set core_inputs [get_ports {hdr_valid hdr_data probe_valid probe_data result_ready
  scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {hdr_ready probe_ready result_valid result_data
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AHB-Lite ports and chain 7, which holds the fab_clk flops
set fabric_inputs [get_ports {fab_rst_n hsel haddr htrans hwrite hsize hwdata hready scan_in[7]}]
set fabric_outputs [get_ports {hrdata hreadyout hresp scan_out[7]}]
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Core reset
# core_rst_n is held high during shift but stays an asynchronous input. It
# keeps the functional bound of one core period, so that both domains see an
# assertion within a cycle of each other.
set_max_delay -ignore_clock_latency 943 -from [get_ports core_rst_n]
# The assertion is asynchronous, so there is no hold check to meet.
set_false_path -hold -from [get_ports core_rst_n]

# Clock crossings
# The two clock pins are not driven in phase during shift either. Crossings
# keep their functional bound of 943 ps, since shift does not change them.
set_max_delay -ignore_clock_latency 943 -from [get_clocks core_clk] -to [get_clocks fab_clk]
# A synchronizer takes any arrival, so a crossing has no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The seed words and the handshake into the core follow the same rule.
set_max_delay -ignore_clock_latency 943 -from [get_clocks fab_clk] -to [get_clocks core_clk]
# As above, no hold check into a synchronizer.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# fab_rst_n also clears the core side's reset synchronizer. Its budget takes
# 3000 ps outside, so this path gets the shift period as its bound.
set_max_delay -ignore_clock_latency 10000 -from [get_ports fab_rst_n] -to [get_clocks core_clk]
