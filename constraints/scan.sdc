# CLOCKS
# In test mode adc_clk clocks every flop, the SPI logic's through the SPI clock mux.
create_clock -name scan_clk -period 40.0 [get_ports adc_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# In test mode the SPI clock mux passes adc_clk, and rst_n drives every reset through the test arms
# of the two reset synchronizers and of the SPI reset. scan_en stays free, so shift and capture are
# both timed.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
# MISO's board load, as in functional mode
set_load 9.5 [get_ports spi_miso]
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TESTER
set tester_inputs [get_ports {adc_d0* adc_d1* adc_d2* adc_d3* spi_sck spi_cs_n spi_mosi line_sync frame_sync rst_n scan_en}]
set_input_delay -clock scan_clk -min 5.0 $tester_inputs
set_input_delay -clock scan_clk -max 10.0 $tester_inputs

set_output_delay -clock scan_clk -min 0.0 [all_outputs]
set_output_delay -clock scan_clk -max 10.0 [all_outputs]
