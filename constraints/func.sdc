# CLOCKS
# The core period is set here alone. The bounds and cycle counts below are derived from it.
set core_period 8.0
set spi_period 50.0
create_clock -name core_clk -period $core_period [get_ports adc_clk]
create_clock -name spi_clk -period $spi_period [get_ports spi_sck]

# The forwarded host clock is adc_clk inverted in the core and driven out through its own pad,
# so the host port is timed against the clock as it leaves the chip.
create_generated_clock -name host_clk -source [get_ports adc_clk] -divide_by 1 -invert [get_ports host_clk]

# Until the tree is built the clocks are ideal, which leaves out the forwarded clock's path to its
# pad: the adc_clk pad, the tree to the inverter, the inverter, its delay cells and the 30 mA output
# pad, 7.43 ns at the slow corner on the grade's first routed layout, less the tree's latency at the
# port registers there, 2.23 ns. Synthesis and the flow see that difference as source latency;
# afterwards the propagated clocks count.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -source 5.2 [get_clocks host_clk]
}

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# In functional mode the SPI clock mux passes spi_sck and the core and datapath resets come from
# their synchronizers. The SPI shift logic is reset by rst_n, spi_cs_n and spi_arm together.
set_case_analysis 0 [get_ports test_mode]
# The timer's clock check does not follow case analysis through the SPI clock mux, so its
# core clock arm is cut by hand as well.
set_disable_timing -from A1 -to X [get_cells u_core.u_spi_clock_mux.u_cell]
# Scan shift is off in functional mode, and the clock gates follow their enables alone.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
# MISO is specified at 9.5 pF on the board. The tri-state pad's delay tables end at 10 pF on its pin,
# and the pad's own 0.25 pF and its bond-pad wire take the rest.
set_load 9.5 [get_ports spi_miso]
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ADC
set_input_delay -clock core_clk -min 1.0 [get_ports {adc_d0* adc_d1* adc_d2* adc_d3*}]
set_input_delay -clock core_clk -max 4.5 [get_ports {adc_d0* adc_d1* adc_d2* adc_d3*}]

# HOST PORT
set_output_delay -clock host_clk -min -1.0 [get_ports {host_data* host_valid}]
set_output_delay -clock host_clk -max 3.5 [get_ports {host_data* host_valid}]

# SPI
set_input_delay -clock spi_clk -min 5.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_clk -max 45.0 [get_ports {spi_mosi spi_cs_n}]

# spi_cs_n falls while SCK is low and at least 5 ns before the first rising edge of a frame, so the
# falling-edge flop that drives spi_miso leaves reset at least 30 ns before its first edge. Its
# recovery check is therefore moved one SCK period on, to the falling edge after the next rising
# one. The testbench assertion spi_cs_n_release_before_fall holds this at the pins.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -fall_to [get_clocks spi_clk]
# The removal check goes back to the falling edge before the launching SCK edge. A release just
# after a real falling edge is harmless, because the flop's input is 0 while the shift logic is in
# reset, the same as its reset value.
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -fall_to [get_clocks spi_clk]

# spi_miso is launched on the falling edge of spi_sck and sampled by the host on the next rising edge.
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -max 10.0 [get_ports spi_miso]

# The pad drives spi_miso while spi_cs_n is low. spi_cs_n may fall only 5 ns before the first
# rising edge, which carries the top bit of the command byte and no data from the chip, so the
# enable is timed to the second rising edge. The release at the end of a frame is held to the same
# edge. The testbench assertion miso_idle_at_first_edge holds this at the pins.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -through [get_pins u_pad_spi_miso/c2p_en] -to [get_ports spi_miso]
# The hold check stays at the launching SCK edge.
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -through [get_pins u_pad_spi_miso/c2p_en] -to [get_ports spi_miso]

# SPI CROSSINGS
# The transfer register changes only with its toggle, and the core uses it only after the toggle
# has passed the two-flop synchronizer u_toggle_sync, two core edges or more later. One core period
# from SPI register to core is then enough. The lockup latch that passes the scan chain from the
# SPI flops to the core's also falls under this bound, and is idle while scan_en is low.
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock spi_clk] -to [get_clocks core_clk]
# Hold has no meaning between the unrelated SPI and core clocks.
set_false_path -hold -from [all_registers -clock spi_clk] -to [get_clocks core_clk]

# spi_cs_n also enters the two-flop synchronizer u_cs_sync in the register file, which may take it
# at any core edge, so this check only bounds the wire. The capture edge is moved to the first core
# edge at or after the next SCK edge, which leaves the 5 ns behind the 45 ns input delay from pad
# to synchronizer. That short wire keeps the rise of spi_arm inside the 50 ns between frames. The
# clocks' edges meet every common multiple of their periods, so the nearest core edge after an SCK
# edge can come as early as their greatest common divisor, 2 ns at 8 ns and 10 ns at 10 ns. The
# count is set for that tightest pairing: 7 core edges at 8 ns, 5 at 10 ns.
proc period_gcd {first second} {
  set first [expr {round($first * 1000)}]
  set second [expr {round($second * 1000)}]
  while {$second != 0} {
    set rest [expr {$first % $second}]
    set first $second
    set second $rest
  }
  return [expr {$first / 1000.0}]
}
set cs_sync_edges [expr {1 + int(ceil(($spi_period - [period_gcd $core_period $spi_period]) / $core_period))}]
set_multicycle_path -setup $cs_sync_edges -end -from [get_ports spi_cs_n] -to [get_clocks core_clk]
# The hold check goes back to the core edge at the SCK edge that launched spi_cs_n.
set_multicycle_path -hold [expr {$cs_sync_edges - 1}] -end -from [get_ports spi_cs_n] -to [get_clocks core_clk]

# read_data is loaded three core edges after the read toggle of the 8th rising SCK edge reaches the
# core, and the shift register takes it at the 16th. spi_arm only gates the asynchronous reset of
# the shift logic, and it rises while spi_cs_n still holds that reset. So both need no more than a
# bound on their wires. The scan input from adc_d3[0] to the spi_miso flop also falls under this
# bound, and is idle while scan_en is low.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]
# Hold has no meaning between the unrelated core and SPI clocks. The removal check on spi_arm is
# moot as well, because spi_cs_n holds the shift logic in reset when spi_arm rises.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]

# ASYNCHRONOUS INPUTS
# line_sync and frame_sync enter two-flop synchronizers in the line timer, and rst_n clears the
# core's reset synchronizer and the SPI logic. When rst_n rises, spi_arm is still low and holds the
# shift logic in reset, and the transfer register cannot load while the bit count is held at 0, so
# a release near an SCK edge leaves it at its reset value. Only the wire from each pad needs a bound.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {line_sync frame_sync rst_n}]
# Hold has no meaning for an input without a clock.
set_false_path -hold -from [get_ports {line_sync frame_sync rst_n}]

# STATUS OUTPUTS
# status_irq and status_lock come from registers, and the FPGA reads both as levels without a clock.
set_max_delay $core_period -ignore_clock_latency -to [get_ports {status_lock status_irq}]
# Hold has no meaning for an output read without a clock.
set_false_path -hold -to [get_ports {status_lock status_irq}]

# LINE MEMORY READS
# The line macros' read access does not fit in one core period, so each word register of the
# accumulators takes A_DOUT at the second edge after the macro's read edge. The accumulator's
# assertions bank_idle_after_read and word_two_cycles_after_read hold this for every bank: the bank
# takes no access in the cycle after a read, so A_DOUT holds for two cycles, and the word
# register's clock gate opens exactly two cycles after the read. The timer starts these paths at
# the macro's clock pin, so they are named through A_DOUT.
set line_outputs [get_pins {u_core.gen_detector*.u_accumulator.gen_bank*.u_memory*.u_macro/A_DOUT*}]
set line_words [get_cells {u_core.gen_detector*.u_accumulator.gen_bank*.word*}]
set_multicycle_path -setup 2 -through $line_outputs -to $line_words
# The hold check stays at the read edge. The bank's next access, and with it the next change of
# A_DOUT, comes at the capturing edge at the earliest.
set_multicycle_path -hold 1 -through $line_outputs -to $line_words
