# SCAN PATTERNS
# Stuck-at patterns for the routed netlist of each chip, from the project's own ATPG, and their
# STIL view. The generation repeats exactly for a given netlist and seed, whatever the job count.
ifeq ($(SCAN_LIBS),)
$(error dft/dft.mk needs SCAN_LIBS, so it is included after tools/scan.mk)
endif

ATPG_JOBS    ?= 8
ATPG_SEED    ?= 1
ATPG_BAR     ?= 95
ATPG_RECORD  ?= runs/atpg.csv
ATPG_SOURCES := dft/atpg.py dft/circuit.py dft/simulate.py dft/podem.py checks/scan_chains.py
ATPG_PORTS   := --chains $(SCAN_CHAINS) --scan-in 'adc_d3[{}]' --scan-out 'host_data[{}]' --clock adc_clk \
                --reset rst_n --scan-enable scan_en --mode-pin test_mode=1 --hold spi_sck=0

# $(1) grade, $(2) folder, $(3) netlist, $(4) off-chain flops, $(5) title of the STIL view
define atpg_grade
$(2)/patterns.txt: $(3) $(ATPG_SOURCES)
	@mkdir -p $(2)
	$(PYTHON) dft/atpg.py --netlist $(3) $(addprefix --liberty ,$(SCAN_LIBS)) $(ATPG_PORTS) \
	  $(foreach pattern,$(4),--off-chain '$(pattern)') --seed $(ATPG_SEED) --jobs $(ATPG_JOBS) --out $(2) \
	  > $(2)/atpg.out 2>&1 || { tail -20 $(2)/atpg.out; exit 1; }
	@tail -2 $(2)/atpg.out

$(2)/$(1).stil: $(2)/patterns.txt dft/stil.py
	$(PYTHON) dft/stil.py write --patterns $$< --out $$@.new --grade '$(5)' && mv $$@.new $$@

.PHONY: atpg-$(1) check-coverage-$(1) check-stil-$(1) record-coverage-$(1)
atpg-$(1): $(2)/patterns.txt $(2)/$(1).stil

check-coverage-$(1): $(2)/patterns.txt
	$(PYTHON) dft/coverage_check.py --summary $(2)/summary.json --grade $(1) --record $(ATPG_RECORD) --bar $(ATPG_BAR)

check-stil-$(1): $(2)/$(1).stil
	$(PYTHON) dft/stil.py check --patterns $(2)/patterns.txt --stil $(2)/$(1).stil

record-coverage-$(1): $(2)/patterns.txt
	$(PYTHON) dft/coverage_check.py --summary $(2)/summary.json --grade $(1) --record $(ATPG_RECORD) --write
endef

# STANWOOD-PCD 2K
ATPG_DIR := $(BUILD)/atpg/stanwood2k
$(eval $(call atpg_grade,stanwood2k,$(ATPG_DIR),$(SCAN_FINAL_NETLIST),$(SCAN_FINAL_OFF_CHAIN),2K 125 MHz))

.PHONY: atpg check-coverage check-stil check-patterns
atpg: atpg-stanwood2k
check-coverage: check-coverage-stanwood2k
check-stil: check-stil-stanwood2k
check-patterns: $(ATPG_DIR)/patterns.txt
	$(MAKE) --no-print-directory sim-patterns PATTERN_FILE=$(ATPG_DIR)/patterns.txt PATTERN_NETLIST=$(SCAN_FINAL_NETLIST) \
	  PATTERN_DIR=$(BUILD)/dft-sim/stanwood2k

# RELEASE 1.3
# Release 1.3's routed database, rebuilt from its commit, is written out as a netlist without fill
# and bond pads, as the 125 MHz grade's is.
ATPG_1_3_DIR     := $(BUILD)/atpg/release-1.3
ATPG_1_3_NETLIST := $(ATPG_1_3_DIR)/7_final_logic.v

$(ATPG_1_3_NETLIST): $(RELEASE_1_3_DIR)/release.done tools/write_netlist.tcl
	@mkdir -p $(ATPG_1_3_DIR)
	LAYOUT_DB=$(RELEASE_1_3_DEF:.def=.odb) LAYOUT_NETLIST_OUT=$@ $(PNR) -exit tools/write_netlist.tcl \
	  > $(ATPG_1_3_DIR)/write_netlist.log 2>&1 || { tail -20 $(ATPG_1_3_DIR)/write_netlist.log; exit 1; }

$(eval $(call atpg_grade,release-1.3,$(ATPG_1_3_DIR),$(ATPG_1_3_NETLIST),spare_*_0,100 MHz))

.PHONY: check-patterns-1.3
check-patterns-1.3: $(ATPG_1_3_DIR)/patterns.txt
	$(MAKE) --no-print-directory sim-patterns PATTERN_FILE=$(ATPG_1_3_DIR)/patterns.txt PATTERN_NETLIST=$(ATPG_1_3_NETLIST) \
	  PATTERN_DIR=$(BUILD)/dft-sim/release-1.3

# CAPTURE TIMING
# The open timer, which reproduces sign-off's slack on the hand-off views, reads the scan mode
# with scan_en held low for the capture's paths and high for the shift's, at each corner.
CAPTURE_TIMING = $(foreach corner,slow fast,$(ATPG_DIR)/capture_timing_$(corner).tsv)

$(ATPG_DIR)/capture_timing_%.tsv: $(VIEWS_DIR)/stanwood_%.spef $(VIEWS_DIR)/stanwood_scan.sdc flow/scan_capture.tcl
	@mkdir -p $(ATPG_DIR)
	CAPTURE_VIEWS=$(VIEWS_DIR) CAPTURE_CORNER=$* CAPTURE_OUT=$@.new openroad -no_init -exit flow/scan_capture.tcl \
	  > $(ATPG_DIR)/capture_timing_$*.log 2>&1 || { tail -20 $(ATPG_DIR)/capture_timing_$*.log; exit 1; }
	mv $@.new $@

.PHONY: capture-timing
capture-timing: $(CAPTURE_TIMING)
	@cat $(CAPTURE_TIMING) | awk -F'\t' 'NR == 1 || $$1 != "corner"' | cut -f1-6

# ATPG TESTS
# Small netlists with known answers, each also run on a broken copy of the ATPG, in CI.
.PHONY: check-atpg
check-atpg:
	$(PYTHON) dft/tests/run.py

# MEMORY TEST PATTERNS
# The memory test's tester patterns are functional vectors at the core clock, made from the
# interface specification alone, so no netlist is a prerequisite. The generator writes both pattern
# files, and each gets its STIL view. The design JSON's defines choose the chip.
BIST_CHIP        := $(if $(filter STANWOOD_2K=%,$(DESIGN_DEFINES)),stanwood2k,stanwood125)
BIST_GRADE       := $(if $(filter stanwood2k,$(BIST_CHIP)),--grade '2K 125 MHz',--design-json $(DESIGN_JSON))
BIST_PATTERN_DIR ?= $(BUILD)/atpg/$(BIST_CHIP)/mbist
BIST_PATTERNS    := mbist_full mbist_inject
BIST_PLAY        ?= $(foreach name,$(BIST_PATTERNS),$(BIST_PATTERN_DIR)/$(name).txt)

$(BIST_PATTERN_DIR)/patterns.done: dft/bist_patterns.py $(DESIGN_JSON)
	$(PYTHON) dft/bist_patterns.py --chip $(BIST_CHIP) --out $(BIST_PATTERN_DIR)
	touch $@

$(BIST_PATTERN_DIR)/%.stil: $(BIST_PATTERN_DIR)/patterns.done dft/stil.py
	$(PYTHON) dft/stil.py write --patterns $(BIST_PATTERN_DIR)/$*.txt --out $@.new $(BIST_GRADE) && mv $@.new $@

.PHONY: bist-patterns check-bist-stil
bist-patterns: $(foreach name,$(BIST_PATTERNS),$(BIST_PATTERN_DIR)/$(name).stil)

check-bist-stil: bist-patterns
	@status=0; \
	for name in $(BIST_PATTERNS); do \
	  $(PYTHON) dft/stil.py check --patterns $(BIST_PATTERN_DIR)/$$name.txt --stil $(BIST_PATTERN_DIR)/$$name.stil || status=1; \
	done; \
	exit $$status
