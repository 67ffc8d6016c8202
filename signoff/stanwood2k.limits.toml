# Stanwood-PCD 2K: the specification's limits. The chip is flat, so this is its only level. It
# takes lines of up to 2048 pixels and otherwise keeps the 125 MHz grade's function in core cycles,
# clocks, modes, package, pad order and board budgets, in a die of its own.

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000 standard cells

[limits]
ir_drop_pct = 3.0                  # static drop on each supply rail

[routing]
top_layer = "TopMetal2"            # metal stack Metal1 to TopMetal2
top_supply_layer = "TopMetal2"

[decks]
density = true                     # the die is filled

[timing]
max_delay_ns = 8.0                 # longest bound on a crossing or an asynchronous input: one core period

# CLOCKS
# Entries name the SDC clock and its source port, so either binds.

[[timing.clock]]
name = ["core_clk", "adc_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["spi_clk", "spi_sck"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["func"]
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["scan_clk", "adc_clk"]
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# PORTS IN FUNCTIONAL MODE

[[timing.port]]
name = ["adc_d*"]
modes = ["func"]
input_ns = [1.0, 4.5]              # ADC data valid after the ADC clock at its pad
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = ["host_data*", "host_valid"]
modes = ["func"]
output_ns = [-1.0, 3.5]            # FPGA setup 3.5 ns and hold 1.0 ns at the forwarded clock
load_ff = 10000.0
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [5.0, 45.0]             # 5 ns setup and hold at the pads, SCK rising, 20 MHz
driver = "sg13g2_buf_4"
against = "pin"

# MISO is a line that other SPI devices may share, so it leaves the chip through a tri-state pad,
# specified at 9.5 pF on the board as in the 100 MHz grade.
[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 10.0]            # valid 15 ns after SCK falls, so 10 ns before the next rising edge at 20 MHz
load_ff = 9500.0
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"            # asynchronous inputs and status outputs
load_ff = 10000.0

# PORTS IN SCAN MODE
# Tester timing at 25 MHz, as in the 100 MHz grade: inputs change 5 ns after the scan clock edge
# at the pads and settle by 10 ns; outputs are strobed 10 ns before the next edge.

[[timing.port]]
name = ["spi_miso"]
modes = ["scan"]
input_ns = [5.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 9500.0
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [5.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10000.0
against = "pin"

# THROUGHPUT
# Figures printed by the workload run of the top-level testbench, which spaces laser pulses 3.125
# samples apart: 25 ns, a 40 MHz laser, at 125 MS/s.

[[goal]]
figure = "bench_missed_pulses"     # laser pulses in active windows not classified on every detector
max = 0

[[goal]]
figure = "bench_dwell_cycles"      # pixel dwell of the workload, core cycles
max = 16

# OUTLINE
# A die of its own at 56% core utilization. The project's own check holds utilization to the
# target; this ceiling allows 0.70 mm2 of standard cells beside the 1.735 mm2 of macros.

[[goal]]
figure = "die_area_um2"
max = 7700000
