# PATTERN SIMULATION
# The scan patterns are played through the pins of the routed netlist, with the kit's cell, pad and
# memory models. One simulation uses one thread, which was faster than four on this netlist.
ifeq ($(SCAN_MODELS),)
$(error tools/patterns.mk needs SCAN_MODELS, so it is included after tools/scan.mk)
endif

PATTERN_FILE    ?= $(BUILD)/atpg/stanwood2k/patterns.txt
PATTERN_NETLIST ?= $(FINAL_DIR)/$(FINAL_STAGE)_logic.v
PATTERN_DIR     ?= $(BUILD)/dft-sim/patterns
PATTERN_FLAGS   ?=
PATTERN_TB      := $(abspath dft/pattern_tb.sv)
PATTERN_SIM      = $(SIM) sim -nospecify +define+FUNCTIONAL --threads 1 --build-threads 1 --top pattern_tb $(SCAN_MODELS)

# The netlist is not a prerequisite, so a date on the layout's side never starts a rebuild here.
.PHONY: sim-patterns
sim-patterns: dft/pattern_tb.sv
	@test -s $(PATTERN_FILE) || { echo "no pattern file $(PATTERN_FILE)"; exit 1; }
	@test -s $(PATTERN_NETLIST) || { echo "no netlist $(PATTERN_NETLIST)"; exit 1; }
	@rm -rf $(PATTERN_DIR) && mkdir -p $(PATTERN_DIR)
	@start=$$(date +%s); \
	cd $(PATTERN_DIR) && $(PATTERN_SIM) $(abspath $(PATTERN_NETLIST)) $(PATTERN_TB) +patterns=$(abspath $(PATTERN_FILE)) \
	  $(PATTERN_FLAGS) > sim.log 2>&1; \
	status=$$?; \
	if grep -q '^PATTERNS ' sim.log; then \
	  grep -E '^(pattern file|MISMATCH|ERROR|FIRST FAIL|mismatches|[0-9]+ mismatches|PATTERNS )' sim.log | head -n 80; \
	else tail -20 sim.log; fi; \
	grep -q '^PATTERNS PASS' sim.log || status=1; \
	echo "pattern simulation: $$(( $$(date +%s) - start )) s, log in $(PATTERN_DIR)/sim.log"; \
	exit $$status

# FAULT INJECTION
# Each drawn fault is simulated in its own copy of the netlist, in which the faulty pin alone is
# tied to the stuck value. Forcing the cell's port instead would tie the whole net in this simulator.
FAULT_LIST     ?= $(dir $(PATTERN_FILE))faults.tsv
INJECT_DIR     ?= $(BUILD)/dft-sim/inject
INJECT_JOBS    ?= 6
INJECT_SEED    ?= 1
INJECT_TIMEOUT ?= 7200

.PHONY: inject-faults
inject-faults: dft/inject_faults.py dft/pattern_tb.sv
	@rm -rf $(INJECT_DIR) && mkdir -p $(INJECT_DIR)
	$(PYTHON) dft/inject_faults.py --faults $(FAULT_LIST) --patterns $(PATTERN_FILE) --netlist $(PATTERN_NETLIST) \
	  $(addprefix --liberty ,$(SCAN_LIBS)) --out $(INJECT_DIR) --jobs $(INJECT_JOBS) --seed $(INJECT_SEED) \
	  --timeout $(INJECT_TIMEOUT) --simulate '$(PATTERN_SIM) {netlist} $(PATTERN_TB) +patterns={patterns}' \
	  > $(INJECT_DIR)/inject.log 2>&1; \
	status=$$?; sed -n '/^fault list:/,$$p' $(INJECT_DIR)/summary.txt 2>/dev/null || tail -20 $(INJECT_DIR)/inject.log; \
	exit $$status

# TESTS OF THE TESTBENCH AND THE INJECTION
# Hand-made pattern files with a known answer, and a small netlist on which each injected pin is
# checked against a model of the cells.
DFT_TEST_DIR   ?= $(BUILD)/dft-sim/tests
PATTERN_CHAINS ?= $(BUILD)/scan-final/chains.rpt

.PHONY: check-pattern-tb check-inject
check-pattern-tb: dft/pattern_tb.sv dft/tests_sim/tb_test.py dft/tests_sim/make_patterns.py
	@test -s $(PATTERN_NETLIST) || { echo "no netlist $(PATTERN_NETLIST)"; exit 1; }
	@rm -rf $(DFT_TEST_DIR)/tb && mkdir -p $(DFT_TEST_DIR)/tb
	$(PYTHON) dft/tests_sim/tb_test.py --chains $(PATTERN_CHAINS) --out $(DFT_TEST_DIR)/tb --jobs 5 \
	  --simulate '$(PATTERN_SIM) $(abspath $(PATTERN_NETLIST)) $(PATTERN_TB) +patterns={patterns}'

check-inject: dft/inject_faults.py dft/tests_sim/branch_test.py dft/tests_sim/branch_chip.v dft/tests_sim/branch_tb.sv
	@rm -rf $(DFT_TEST_DIR)/branch && mkdir -p $(DFT_TEST_DIR)/branch
	$(PYTHON) dft/tests_sim/branch_test.py --out $(DFT_TEST_DIR)/branch \
	  --simulate '$(SIM) sim -nospecify +define+FUNCTIONAL --top branch_tb $(filter %sg13g2_udp.v %sg13g2_stdcell.v,$(SCAN_MODELS)) {netlist} $(abspath dft/tests_sim/branch_tb.sv)'

# MEMORY TEST PATTERNS
# The memory test's functional vectors are played through the pins, one simulation a pattern file,
# on the RTL with the kit's memory and pad models and on the routed netlist. The pattern files are
# listed in BIST_PLAY, which dft/dft.mk sets.
BIST_SIM_DIR ?= $(BUILD)/dft-sim/mbist-$(BIST_CHIP)
VECTOR_TB    := $(abspath dft/vector_tb.sv)
VECTOR_SIM    = $(SIM) sim -nospecify +define+FUNCTIONAL --threads 1 --build-threads 1 --top vector_tb

# $(1) folder, $(2) design and models
define play_vectors
status=0; \
for file in $(abspath $(BIST_PLAY)); do \
  name=$$(basename $$file .txt); dir=$(1)/$$name; \
  rm -rf $$dir && mkdir -p $$dir; \
  test -s $$file || { echo "no pattern file $$file"; status=1; continue; }; \
  ( cd $$dir && $(VECTOR_SIM) $(2) $(VECTOR_TB) +patterns=$$file > sim.log 2>&1 ); \
  run=$$?; \
  if grep -q '^VECTORS ' $$dir/sim.log; then grep -E '^(MISMATCH|ERROR|VECTORS )' $$dir/sim.log | head -n 40; \
  else tail -20 $$dir/sim.log; fi; \
  grep -q '^VECTORS PASS' $$dir/sim.log || run=1; \
  echo "$$name: $$([ $$run -eq 0 ] && echo pass || echo FAIL), log in $$dir/sim.log"; \
  [ $$run -eq 0 ] || status=1; \
done; \
exit $$status
endef

.PHONY: check-bist-patterns check-bist-patterns-rtl
check-bist-patterns-rtl: bist-patterns $(DESIGN_FILES)
	@$(call play_vectors,$(abspath $(BIST_SIM_DIR))/rtl,$(SIM_DEFINES) $(abspath $(DESIGN_FILES)) $(KIT_MODELS))

# The netlist is not a prerequisite, as for the scan patterns.
check-bist-patterns: bist-patterns
	@test -s $(PATTERN_NETLIST) || { echo "no netlist $(PATTERN_NETLIST)"; exit 1; }
	@$(call play_vectors,$(abspath $(BIST_SIM_DIR))/final,$(KIT_MODELS) $(abspath $(PATTERN_NETLIST)))
