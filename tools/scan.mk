# SCAN SHIFT CHECK
# The chains are traced in the placed netlist, and the simulator then shifts a pattern through
# each of them with the kit's cell models. Both steps run, so a fault found by the first is still
# shown in simulation, and the target fails if either does.
ifeq ($(LAYOUT_DIR),)
$(error tools/scan.mk needs LAYOUT_DIR, so it is included after flow/layout.mk)
endif

SCAN_DIR     ?= $(BUILD)/scan
SCAN_NETLIST ?= $(LAYOUT_DIR)/2_place.v
SCAN_OFF_CHAIN ?=
SCAN_LIBS    := $(STDCELL_LIB) $(IO_LIB) $(MACRO_LIBS)
SCAN_MODELS  := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(patsubst %_slow_1p08V_125C.lib,$(KIT_REF)/sg13g2_sram/verilog/%.v,$(notdir $(MACRO_LIBS)))

.PHONY: check-scan
check-scan: $(SCAN_NETLIST) checks/scan_chains.py checks/scan_shift_tb.sv
	@mkdir -p $(SCAN_DIR) && rm -f $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/chains.rpt $(SCAN_DIR)/shift.log
	@$(PYTHON) checks/scan_chains.py --netlist $(SCAN_NETLIST) $(addprefix --liberty ,$(SCAN_LIBS)) \
	  --chains $(SCAN_CHAINS) $(foreach pattern,$(SCAN_OFF_CHAIN),--off-chain '$(pattern)') --parameters $(SCAN_DIR)/scan_chains.svh \
	  --report $(SCAN_DIR)/chains.rpt; \
	chains=$$?; \
	test -s $(SCAN_DIR)/scan_chains.svh || exit 1; \
	$(SIM) sim -nospecify +define+FUNCTIONAL +incdir+$(SCAN_DIR) --cache $(SCAN_DIR)/cache --top scan_shift_tb \
	  $(SCAN_MODELS) $(SCAN_NETLIST) checks/scan_shift_tb.sv > $(SCAN_DIR)/shift.log 2>&1; \
	shift=$$?; \
	grep -E '^(chain [0-9]|ERROR|SCAN )' $(SCAN_DIR)/shift.log || tail -20 $(SCAN_DIR)/shift.log; \
	grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log || shift=1; \
	echo "scan check: chains $$([ $$chains -eq 0 ] && echo pass || echo FAIL), shift $$([ $$shift -eq 0 ] && echo pass || echo FAIL)"; \
	test $$chains -eq 0 && test $$shift -eq 0
