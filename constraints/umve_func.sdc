# Caserta-UMVE functional mode

# Times in ps, capacitance in fF

# Core clock, 1.1 GHz
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock, 100 MHz
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Functional operation holds both test controls low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays take a 10% derate instead of 5%. The grade's
# plane banks are 256x128 macros and the derivative's 256x256, so each level matches one of the two names.
set sram_lib_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x256 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_lib_cells
set_timing_derate -late 1.10 -cell_delay $sram_lib_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Plane write
set_input_delay {*}$core -max 400 [get_ports {plane_valid plane_data[*] plane_last}]
set_input_delay {*}$core -min 0 [get_ports {plane_valid plane_data[*] plane_last}]
set_output_delay {*}$core -max 400 [get_ports plane_ready]
set_output_delay {*}$core -min 0 [get_ports plane_ready]

# Source write
set_input_delay {*}$core -max 400 [get_ports {src_valid src_data[*] src_last}]
set_input_delay {*}$core -min 0 [get_ports {src_valid src_data[*] src_last}]
set_output_delay {*}$core -max 400 [get_ports src_ready]
set_output_delay {*}$core -min 0 [get_ports src_ready]

# CU descriptor
set_input_delay {*}$core -max 500 [get_ports {cu_valid cu_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cu_valid cu_data[*]}]
set_output_delay {*}$core -max 500 [get_ports cu_ready]
set_output_delay {*}$core -min 0 [get_ports cu_ready]

# Result
set_input_delay {*}$core -max 500 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 500 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# Decision
set_input_delay {*}$core -max 500 [get_ports {dec_valid dec_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$core -max 500 [get_ports dec_ready]
set_output_delay {*}$core -min 0 [get_ports dec_ready]

# APB
set_input_delay {*}$apb -max 5000 [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_output_delay {*}$apb -max 5000 [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_rdata[*] apb_ready apb_slverr}]

# Resets
# rst_n and preset_n assert asynchronously and each enters its own two-flop synchronizer, so their phase
# is free. Bound every path from them by one core period and drop the hold checks. The timer still sees the
# scan_mode bypass beside each synchronizer, so the paths through it fall under the same bound.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n preset_n}]
set_false_path -hold -from [get_ports {rst_n preset_n}]

# Scan ports
# scan_en is held low here, so scan_in reaches no register's data and scan_out carries nothing that is
# sampled. Bound their wires by half the shift period, as in shift, and drop the hold checks.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 5000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Crossings
# clk and pclk are unrelated. Every crossing goes through a two-flop synchronizer or a request and
# acknowledge handshake whose data settle for two synchronizer cycles, so only the skew between bits
# matters. Bound each direction by one core period and drop the hold checks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
