# MODE
# Scan test. test_mode steers the fail and SPI domains onto core_clk and takes
# every domain reset straight from rst_n. scan_en stays free, so shift and
# capture paths between the domains are both timed on the 40 ns clock.
set_case_analysis 1 [get_ports test_mode]

# CORE CLOCK
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# The divider keeps running in test mode and still drives the res_clk pad.
create_generated_clock -name res_clk -source [get_ports core_clk] -divide_by 2 [get_ports res_clk]

# MARGINS
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# TESTER PORTS
# Scan data enters on fail_data[7:0] and leaves on res_data[7:0]. Every other
# port that a pattern can drive or strobe gets the same tester budget.
set tester_inputs [get_ports {fail_data[*] fail_row[*] fail_col[*] fail_valid fail_end spi_mosi spi_cs_n scan_en}]
set_input_delay -clock core_clk -max 16.0 $tester_inputs
set_input_delay -clock core_clk -min 0.0 $tester_inputs

set tester_outputs [get_ports {res_data[*] res_valid spi_miso bist_done bist_fail}]
set_output_delay -clock core_clk -max 16.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs

# RESET AND STRAPS
# rst_n reaches every register directly here. The tester holds it high through
# shift and capture, so it is bounded as a static input to one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# bist_mode enters through a two-flop synchronizer and is static during a pattern.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports bist_mode]
set_false_path -hold -from [get_ports bist_mode]
