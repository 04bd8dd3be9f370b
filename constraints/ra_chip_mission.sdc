# CORE CLOCK
create_clock -name core_clk -period 8.333 [get_ports core_clk]

# The divider flop drives the res_clk pad alone, so the forwarded clock is
# defined on the port and carries the pad delay that the tester sees.
create_generated_clock -name res_clk -source [get_ports core_clk] -divide_by 2 [get_ports res_clk]

# FAIL BUS CLOCK
create_clock -name fail_clk -period 20.0 [get_ports fail_clk]

# SPI CLOCKS
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

# MARGINS
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# FAIL BUS
set fail_inputs [get_ports {fail_data[*] fail_row[*] fail_col[*] fail_valid fail_end}]
set_input_delay -clock fail_clk -max 9.0 $fail_inputs
set_input_delay -clock fail_clk -min 0.0 $fail_inputs

# SPI PORT
# spi_cs_n releases the frame logic's reset when it falls, half a period ahead
# of the first rising spi_sclk, so it is timed as an SPI input and the release
# is checked as recovery at that edge.
set_input_delay -clock spi_sclk -max 16.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 16.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# RESULT BUS
set result_outputs [get_ports {res_data[*] res_valid}]
set_output_delay -clock res_clk -max 7.5 $result_outputs
set_output_delay -clock res_clk -min 0.0 $result_outputs

# The result registers load only when res_phase is high, in the core cycle that
# ends on a rising res_clk, so a byte has one res_clk period to reach the
# tester. Setup moves back to that launch edge and hold stays on the edge that
# launched the byte.
set result_registers [get_cells {u_core.u_result.res_data*_reg u_core.u_result.res_valid_reg}]
set_multicycle_path 2 -setup -start -from $result_registers -to $result_outputs
set_multicycle_path 1 -hold -start -from $result_registers -to $result_outputs

# BIST STATUS
# bist_done and bist_fail are levels that hold until bist_mode falls, and the
# tester polls them with no clock of ours. They are bounded from their registers
# to the pads by one core period, so a level is at its pad a cycle after it is set.
set_max_delay 8.333 -ignore_clock_latency -to [get_ports {bist_done bist_fail}]

# RESET
# rst_n is asserted at any time and released through a synchronizer in each
# domain. One core period keeps the release within one cycle at every first stage.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# The fail and core domains meet only at the FIFO. Its Gray pointers cross
# through two-flop synchronizers, and a slot is read at least two core cycles
# after it was written. One core period keeps the pointer skew below the
# faster clock's period.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks fail_clk] -to [get_clocks core_clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fail_clk]
set_false_path -hold -from [get_clocks fail_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fail_clk]

# SPI requests and acknowledges are toggles through two-flop synchronizers, and
# the address, data and read word beside them are held until the toggle has
# been seen, so the same one core period bounds them.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]

# spi_cs_n also enters the core through a synchronizer, which only tells the
# core that the port has been idle since reset. Its arrival already holds the
# 16 ns input delay against spi_sclk, so the bound is one core period on top.
set_max_delay 24.333 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk]
