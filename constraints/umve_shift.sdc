# Caserta-UMVE scan shift mode

# Times in ps, capacitance in fF

# Core clock, shifted at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock, shifted at 100 MHz
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Shift holds the test mode and the shift enable high.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains
# The tester drives scan_in and samples scan_out against its own strobes, so only the block's share of
# each is bounded, by half the shift period from the pin to the first flop and from the last flop to the pin.
# Hold is left to the tester's timing.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 5000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Resets
# The tester holds rst_n and preset_n steady through shift, and they act directly while the synchronizers
# are bypassed. Bound them by half the shift period and drop the hold checks.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n preset_n}]
set_false_path -hold -from [get_ports {rst_n preset_n}]

# Core interfaces
# The tester holds the functional inputs through shift, and scan_en keeps their values from the registers,
# while the outputs follow the shifting flops and are not sampled. Bound both by half the shift period and
# drop the hold checks.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {plane_valid plane_data[*] plane_last src_valid src_data[*] src_last cu_valid cu_data[*] res_ready dec_valid dec_data[*]}]
set_false_path -hold -from [get_ports {plane_valid plane_data[*] plane_last src_valid src_data[*] src_last cu_valid cu_data[*] res_ready dec_valid dec_data[*]}]
set_max_delay 5000 -ignore_clock_latency -to [get_ports {plane_ready src_ready cu_ready res_valid res_data[*] dec_ready}]
set_false_path -hold -to [get_ports {plane_ready src_ready cu_ready res_valid res_data[*] dec_ready}]

# APB
# The APB inputs are held and its outputs go unsampled during shift, as at the core interfaces.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_false_path -hold -from [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_max_delay 5000 -ignore_clock_latency -to [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_false_path -hold -to [get_ports {apb_rdata[*] apb_ready apb_slverr}]

# Crossings
# No chain crosses between clk and pclk. The functional crossings stay in the netlist and still go through
# their synchronizers and handshakes, so only the skew between bits matters. Bound each direction by one
# core period and drop the hold checks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
