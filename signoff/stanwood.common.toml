# The decks and the gate-level runs of a 2.4 mm die take longer than the default time-outs.
patience = 2

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

# CORNERS
# The pads have their own Liberty at each corner.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
# The layout was made with the kit's SRAM views. The flow's copy of the 64x64 Liberty gives its
# outputs a capacitance limit a thousand times too small, so the kit's own is named as well.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }


# PLATFORM
# The pad ring's cells and the bond pads join the standard cells: their abstracts for the layout
# checks, their layouts for the decks and the pads' netlists for LVS.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# CROSSINGS IN FUNCTIONAL MODE
[[crossing]]
scheme = "synchroniser"
from = ["line_sync", "frame_sync"]
modes = ["func"]
reason = "outside pins without a clock, each into a two-flop synchronizer in the line timer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_reset_core.*"]
modes = ["func"]
reason = "the chip reset is asserted at once and released through the core's reset synchronizer, whose output also clears the datapath's"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
modes = ["func"]
reason = "rst_n clears the SPI logic at once. When it rises, spi_arm is still low and keeps the shift logic in reset until the core has seen spi_cs_n high through u_cs_sync, and the transfer register cannot load while the bit count is held at 0, so a release at any SCK phase leaves it at its reset value"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_regfile.u_cs_sync.*"]
modes = ["func"]
reason = "the core arms the SPI logic once it has seen spi_cs_n high through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.u_spi_slave.*"]
modes = ["func"]
reason = "spi_cs_n resets the shift logic, not the transfer register, between frames, and its release is timed as recovery against spi_sck from the input delays at the pads"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.xfer_toggle"]
modes = ["func"]
reason = "the transfer toggle enters the core through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.xfer_write", "u_core.u_spi_slave.xfer_addr", "u_core.u_spi_slave.xfer_wdata"]
modes = ["func"]
reason = "the transfer register is loaded only with the toggle, at the 8th or 24th rising SCK edge of a frame, so it holds for at least 400 ns, and the core reads it only on the synchronized toggle"

[[crossing]]
scheme = "static"
from = ["u_core.u_regfile.read_data"]
modes = ["func"]
reason = "read data is loaded three core edges after the read toggle of the 8th rising SCK edge reaches the core, the shift register takes it at the 16th, and the next read cannot reload it before the next frame"

[[crossing]]
scheme = "static"
from = ["u_core.u_regfile.spi_arm"]
modes = ["func"]
reason = "spi_arm rises once after a chip reset, three core edges after spi_cs_n high reaches u_cs_sync and so inside the 50 ns between frames, while spi_cs_n still holds the shift logic in reset, and stays high until the next chip reset"

# CROSSINGS IN SCAN MODE
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan"]
reason = "in test mode rst_n drives every reset directly and is timed against the scan clock"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the SPI domain's last scan bit where a chain passes on to the core's flops"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops and chains are inserted after placement; functional mode holds both test inputs low"

# OUTPUT PADS
[[timing.macro_pin]]
name = ["gen_host_pads*u_pad_host_data/pad", "u_pad_host_valid/pad", "u_pad_host_clk/pad", "u_pad_spi_miso/pad", "u_pad_status_lock/pad", "u_pad_status_irq/pad"]
reason = "the board's 10 pF lies above the output pad's own capacitance limit but inside its delay tables"

[decks]
# The chip has over 10,000 cells, so the release run leaves the extra rules out as well.
extra_rules = false

# The supply feed points are written from the routed database by flow/power_sources.tcl.
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "$layout/power_sources.toml"
