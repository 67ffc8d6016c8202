# MEMORY FAULTS
# The memory test runs on the chip with the project's own macro models, each holding the fault
# that the run names, and the registers it leaves must be those the reference model predicts. A
# design assertion that fails is a failure unless listed here as a known miss. The design JSON's
# defines choose the chip, and with it the line macro's shape and the driver's cases:
# make check-memory-faults DESIGN_JSON=design125.json runs the standard chip's.
MEMORY_FAULT_CHIP   := $(if $(filter STANWOOD_2K=%,$(DESIGN_DEFINES)),stanwood2k,stanwood125)
MEMORY_FAULT_DIR    ?= $(BUILD)/memfault/$(MEMORY_FAULT_CHIP)
MEMORY_FAULT_FLAGS  ?=
MEMORY_FAULT_MISSES ?=
MEMORY_FAULT_CELLS  := $(filter-out $(KIT_REF)/sg13g2_sram/%,$(KIT_MODELS))
MEMORY_FAULT_BENCH  := tb/memory_fault_models.sv tb/memory_fault_tb.sv
MEMORY_FAULT_SIM     = $(SIM) sim +define+FUNCTIONAL $(SIM_DEFINES) -nospecify --timescale 1ns/1ps --threads 1 \
                       --top memory_fault_tb
MEMORY_FAULT_REPORT := '\[ProcAssertFail\].*\n\s+Time: \d+\s+Scope: \S*\.(\w+)$$'
MEMORY_FAULT_CHECK   = $(PYTHON) checks/memory_faults.py --chip $(MEMORY_FAULT_CHIP) --jobs 4 --assertion $(MEMORY_FAULT_REPORT) \
                       $(addprefix --allow-assertion ,$(MEMORY_FAULT_MISSES)) $(MEMORY_FAULT_FLAGS)

.PHONY: check-memory-faults check-memory-faults-final
check-memory-faults: $(DESIGN_FILES) $(MEMORY_FAULT_BENCH) checks/memory_faults.py model/mbist_model.py
	@rm -rf $(MEMORY_FAULT_DIR)/rtl
	$(MEMORY_FAULT_CHECK) --out $(MEMORY_FAULT_DIR)/rtl \
	  --simulate '$(MEMORY_FAULT_SIM) $(abspath $(MEMORY_FAULT_CELLS) $(DESIGN_FILES) $(MEMORY_FAULT_BENCH))'

# The routed netlist is made by its own target and is not a prerequisite, so a date on the layout's
# side never starts a rebuild here. The driver reads it to find the mask net that it forces.
MEMORY_FAULT_NETLIST ?= $(FINAL_DIR)/$(FINAL_STAGE)_logic.v

check-memory-faults-final: $(MEMORY_FAULT_BENCH) checks/memory_faults.py model/mbist_model.py
	@test -s $(MEMORY_FAULT_NETLIST) || { echo "no netlist $(MEMORY_FAULT_NETLIST)"; exit 1; }
	@rm -rf $(MEMORY_FAULT_DIR)/final
	$(MEMORY_FAULT_CHECK) --out $(MEMORY_FAULT_DIR)/final --netlist $(MEMORY_FAULT_NETLIST) \
	  --simulate '$(MEMORY_FAULT_SIM) $(abspath $(MEMORY_FAULT_CELLS) $(MEMORY_FAULT_NETLIST) $(MEMORY_FAULT_BENCH))'
