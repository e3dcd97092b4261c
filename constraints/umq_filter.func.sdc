# umq_filter, functional mode (ps, fF)

# Grade
# The core period and the port budgets are the grade's, from the grade table.
# UMQ_GRADE names the grade; without it, the base grade.
source constraints/umq_filter.grades.tcl
set grade [umq_grade_name]
set core_period [umq_grade_value $grade core_period]
set ingress_budget [umq_grade_value $grade ingress_budget]
set result_budget [umq_grade_value $grade result_budget]
# The core scan ports get 30% of the core period, rounded up to whole ps.
set core_scan_budget [expr {int(ceil(0.3 * $core_period))}]

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is held low in functional operation.
set_case_analysis 0 [get_ports scan_en]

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

# Header and probe ports
set ingress_inputs [get_ports {hdr_valid hdr_data probe_valid probe_data}]
set ingress_outputs [get_ports {hdr_ready probe_ready}]
set_input_delay {*}$core -max $ingress_budget $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max $ingress_budget $ingress_outputs
set_output_delay {*}$core -min 0 $ingress_outputs

# Result port
set result_inputs [get_ports result_ready]
set result_outputs [get_ports {result_valid result_data}]
set_input_delay {*}$core -max $result_budget $result_inputs
set_input_delay {*}$core -min 0 $result_inputs
set_output_delay {*}$core -max $result_budget $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {fab_rst_n hsel haddr htrans hwrite hsize hwdata hready}]
set ahb_outputs [get_ports {hrdata hreadyout hresp}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports
# The scan stitch keeps the fab_clk flops on chain 7 and the core_clk flops on
# chains 0 to 6, so each chain's ports are timed against its own clock.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_scan_inputs [get_ports {scan_in[7]}]
set fabric_scan_outputs [get_ports {scan_out[7]}]
set_input_delay {*}$core -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 600 $fabric_scan_inputs
set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric -max 600 $fabric_scan_outputs
set_output_delay {*}$fabric -min 0 $fabric_scan_outputs

# Core reset
# core_rst_n only clears the reset synchronizers, whose release is timed by
# their own flops. We bound its spread to one core period, so that both
# domains and the gated readys see the assertion within a cycle.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# The assertion is asynchronous, so there is no hold check to meet.
set_false_path -hold -from [get_ports core_rst_n]

# Clock crossings
# core_clk and fab_clk are asynchronous. Each crossing is a single-bit
# handshake into a two-flop synchronizer, or a word held stable until its
# handshake completes, so we bound it by the shorter period instead of
# cutting it.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks fab_clk]
# A synchronizer takes any arrival, so a crossing has no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The seed words and the handshake into the core follow the same rule.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fab_clk] -to [get_clocks core_clk]
# As above, no hold check into a synchronizer.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# fab_rst_n also clears the core side's reset synchronizer. Half the fabric
# cycle is spent outside, so this path gets the fabric period as its bound.
set_max_delay -ignore_clock_latency 2000 -from [get_ports fab_rst_n] -to [get_clocks core_clk]
