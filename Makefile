THREADS ?= 8
DESIGN_JSON ?= design2k.json
BUILD   ?= build
PYTHON  ?= python3
SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=
# Stanwood-PCD 2K, built by the full flow. The two grades of the standard chip are signed off at
# their own release commits.
SIGNOFF_CONFIG ?= signoff/stanwood2k.toml

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# CI groups of the sign-off: the bench with its mutants, and coverage since RTL freeze.
comma      := ,
CI_GROUPS  ?= lock,design,bench,coverage,mutants

COMMIT  := $(shell git rev-parse --short=7 HEAD 2>/dev/null || echo unknown)

DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# CONTENT TIMES
# Run before make looks at any date: unchanged sources get back the date of the last run.
CONTENT_TIMES := $(shell $(PYTHON) scripts/content_times.py $(BUILD)/content_times.tsv || echo failed)
ifneq ($(CONTENT_TIMES),)
$(error scripts/content_times.py failed)
endif

.DEFAULT_GOAL := synth

LAYOUT_THREADS ?= $(THREADS)

# RELEASE 1.3, THE 100 MHZ GRADE
# The 100 MHz grade is release 1.3, a metal-only ECO on release 1.2, itself an ECO on release 1.0.
# It is rebuilt from its own commit, in a folder of its own, at the thread count it was released
# at, and its routed DEF must be the released one byte for byte. Its configuration and sign-off
# stand at that commit, where make signoff signs it off. A checkout without that commit stops here.
RELEASE_1_3_COMMIT  := 6c224c8115aeb070417a013a14182d3a8efd901a
RELEASE_1_3_DEF_MD5 := cfaaef40a7c8f1a8188e2ef7ee6c00d6
RELEASE_1_3_DIR     ?= $(BUILD)/release-1.3
RELEASE_1_3_DEF      = $(RELEASE_1_3_DIR)/build/scan-eco/7_final.def

$(RELEASE_1_3_DIR)/release.done:
	@git cat-file -e $(RELEASE_1_3_COMMIT)^{commit} 2>/dev/null || { echo "release 1.3 ($(RELEASE_1_3_COMMIT)) is not in this checkout's history; clone the repository in full"; exit 1; }
	rm -rf $(RELEASE_1_3_DIR) && mkdir -p $(RELEASE_1_3_DIR)
	git clone --quiet --shared --no-checkout . $(RELEASE_1_3_DIR)/src
	git -C $(RELEASE_1_3_DIR)/src checkout --quiet --detach $(RELEASE_1_3_COMMIT)
	env -i PATH="$$PATH" HOME="$$HOME" LANG=C.UTF-8 PYTHON_EXE="$(PYTHON_EXE)" PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	  $(MAKE) --no-print-directory -C $(RELEASE_1_3_DIR)/src BUILD=$(abspath $(RELEASE_1_3_DIR))/build THREADS=8 scan-eco \
	  > $(RELEASE_1_3_DIR)/build.log 2>&1 || { tail -n 30 $(RELEASE_1_3_DIR)/build.log; exit 1; }
	@echo "$(RELEASE_1_3_DEF_MD5)  $(RELEASE_1_3_DEF)" | md5sum --check --quiet \
	  || { echo "the rebuilt release 1.3 DEF differs from the released one"; exit 1; }
	@echo "release 1.3 rebuilt from $(RELEASE_1_3_COMMIT), DEF as released"
	touch $@

.PHONY: release-1.3
release-1.3: $(RELEASE_1_3_DIR)/release.done

# RELEASE 2.1, THE 125 MHZ GRADE BEFORE THE MEMORY TEST
# Release 2.1 is release 2.0's routed chip with its stuck-at patterns. It is rebuilt from its own
# commit like release 1.3, at the thread count it was released at, and its routed DEF must be the
# released one byte for byte.
RELEASE_2_1_COMMIT  := ac8bbbca374811cd4882c5170a2835ff4b399333
RELEASE_2_1_DEF_MD5 := 3dbeef3a159053edf2a1f30b77ea09d3
RELEASE_2_1_DIR     ?= $(BUILD)/release-2.1
RELEASE_2_1_DEF      = $(RELEASE_2_1_DIR)/build/layout/5_final.def

$(RELEASE_2_1_DIR)/release.done:
	@git cat-file -e $(RELEASE_2_1_COMMIT)^{commit} 2>/dev/null || { echo "release 2.1 ($(RELEASE_2_1_COMMIT)) is not in this checkout's history; clone the repository in full"; exit 1; }
	rm -rf $(RELEASE_2_1_DIR) && mkdir -p $(RELEASE_2_1_DIR)
	git clone --quiet --shared --no-checkout . $(RELEASE_2_1_DIR)/src
	git -C $(RELEASE_2_1_DIR)/src checkout --quiet --detach $(RELEASE_2_1_COMMIT)
	env -i PATH="$$PATH" HOME="$$HOME" LANG=C.UTF-8 PYTHON_EXE="$(PYTHON_EXE)" PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	  $(MAKE) --no-print-directory -C $(RELEASE_2_1_DIR)/src BUILD=$(abspath $(RELEASE_2_1_DIR))/build THREADS=8 synth layout \
	  > $(RELEASE_2_1_DIR)/build.log 2>&1 || { tail -n 30 $(RELEASE_2_1_DIR)/build.log; exit 1; }
	@echo "$(RELEASE_2_1_DEF_MD5)  $(RELEASE_2_1_DEF)" | md5sum --check --quiet \
	  || { echo "the rebuilt release 2.1 DEF differs from the released one"; exit 1; }
	@echo "release 2.1 rebuilt from $(RELEASE_2_1_COMMIT), DEF as released"
	touch $@

.PHONY: release-2.1
release-2.1: $(RELEASE_2_1_DIR)/release.done

# RELEASE 2.2, THE 125 MHZ GRADE WITH THE MEMORY TEST
# Release 2.2 is the 125 MHz grade's chip with the memory test, implemented anew in release 2.0's
# die. It is rebuilt from its own commit like release 2.1, at the thread count it was released at,
# and its routed DEF must be the released one byte for byte.
RELEASE_2_2_COMMIT  := c8a12a0b36363b1691a752e4022a2f981af5bf3b
RELEASE_2_2_DEF_MD5 := 7763432681aa5f55afd102204c93f599
RELEASE_2_2_DIR     ?= $(BUILD)/release-2.2
RELEASE_2_2_DEF      = $(RELEASE_2_2_DIR)/build/layout/5_final.def

$(RELEASE_2_2_DIR)/release.done:
	@git cat-file -e $(RELEASE_2_2_COMMIT)^{commit} 2>/dev/null || { echo "release 2.2 ($(RELEASE_2_2_COMMIT)) is not in this checkout's history; clone the repository in full"; exit 1; }
	rm -rf $(RELEASE_2_2_DIR) && mkdir -p $(RELEASE_2_2_DIR)
	git clone --quiet --shared --no-checkout . $(RELEASE_2_2_DIR)/src
	git -C $(RELEASE_2_2_DIR)/src checkout --quiet --detach $(RELEASE_2_2_COMMIT)
	env -i PATH="$$PATH" HOME="$$HOME" LANG=C.UTF-8 PYTHON_EXE="$(PYTHON_EXE)" PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	  $(MAKE) --no-print-directory -C $(RELEASE_2_2_DIR)/src BUILD=$(abspath $(RELEASE_2_2_DIR))/build THREADS=8 synth layout \
	  > $(RELEASE_2_2_DIR)/build.log 2>&1 || { tail -n 30 $(RELEASE_2_2_DIR)/build.log; exit 1; }
	@echo "$(RELEASE_2_2_DEF_MD5)  $(RELEASE_2_2_DEF)" | md5sum --check --quiet \
	  || { echo "the rebuilt release 2.2 DEF differs from the released one"; exit 1; }
	@echo "release 2.2 rebuilt from $(RELEASE_2_2_COMMIT), DEF as released"
	touch $@

.PHONY: release-2.2
release-2.2: $(RELEASE_2_2_DIR)/release.done

include flow/layout.mk
include flow/readback.mk
include tools/tools.mk
include tools/scan.mk
include tools/patterns.mk
include tools/memfault.mk

.PHONY: synth lint equiv equiv-synth equiv-final early ci-flow ci ci-signoff signoff clean

synth: $(SYNTH_DIR)/stanwood.v $(SYNTH_DIR)/units.txt

# The bench runs in Verilator at sign-off, so the RTL is linted there too.
lint: $(LINT_DIR)/lint.done
	verilator --lint-only --top-module stanwood $(SIM_DEFINES) tools/lint_cells.sv $(DESIGN_FILES)

# EQUIVALENCE
equiv: $(EQUIV_DIR)/place/pass

equiv-synth: $(EQUIV_DIR)/synth/pass

equiv-final: $(EQUIV_DIR)/final/pass

# LAYOUT THROUGH PLACEMENT
ci-flow: synth
	$(MAKE) --no-print-directory place

early: $(LAYOUT_DIR)/2_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --early $(LAYOUT_DIR)/2_place.def

# SIGN-OFF
# The project's own checks run after the command, each to its end, so one miss hides no other. The
# standard configuration carries release 3.0.1's repairs of the line timer, so it no longer equals
# release 2.2's RTL, and equiv-2-2 is left out (its comment says why).
OWN_CHECKS := check-current check-targets check-clock-tables check-pads check-pad-order check-margins check-scan-final \
              check-xprop check-pad-drivers check-power-up check-cases check-loop check-coverage check-patterns check-stil \
              check-memory-faults-final check-bist-patterns check-bist-stil check-mbist-power check-bench-2-2 \
              check-bench-2-1 check-wide-space

signoff:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory layout views power-sources clock-report
	$(MAKE) --no-print-directory equiv-final
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); signoff=$$?; \
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "own checks: $(words $(OWN_CHECKS)) run, failed:$${failed:- none}"; \
	test $$signoff -eq 0 && test -z "$$failed"

# TARGET CHECKS
# Targets that the sign-off does not judge, read from its ir folder and report and from the
# layout's reports. Nothing is rebuilt here, so the figures stay those of the chip that was signed
# off. The floorplan check runs again on the routed chip for its utilization alone, and its other
# findings are left to check-floorplan, so its status is not kept here.
SIGNOFF_DIR ?= $(BUILD)/signoff/stanwood2k
TARGETS_DIR ?= $(BUILD)/targets

.PHONY: check-current check-targets
check-current:
	@mkdir -p $(TARGETS_DIR)
	$(PYTHON) checks/current_density.py --ir $(SIGNOFF_DIR)/ir --def $(FINAL_DIR)/$(FINAL_STAGE).def \
	  --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(addprefix --lef ,$(filter-out %_tech.lef,$(GDS_LEFS))) \
	  --report $(TARGETS_DIR)/current_density.txt

check-targets:
	@mkdir -p $(TARGETS_DIR)
	$(PYTHON_EXE) flow/check_floorplan.py --def $(FINAL_DIR)/$(FINAL_STAGE).def --settings flow/layout.mk \
	  > $(TARGETS_DIR)/floorplan_routed.txt || true
	$(PYTHON) checks/targets.py --floorplan $(TARGETS_DIR)/floorplan_routed.txt \
	  --clock '$(FINAL_DIR)/reports/clock_groups_{corner}.json' --signoff $(SIGNOFF_DIR)/report.json \
	  --current $(TARGETS_DIR)/current_density.txt --layout $(FINAL_DIR)/$(FINAL_STAGE).def --out $(TARGETS_DIR)/targets.rst

# MEMORY TEST POWER
# In a memory test all nine macros are accessed in every cycle. The sign-off's power and drop checks
# run again with the testbench's mbist run as the workload, over its full test, in a configuration
# of their own, and the current density is read from that run's drop analysis.
MBIST_POWER_DIR ?= $(BUILD)/signoff/stanwood2k-mbist

.PHONY: check-mbist-power
check-mbist-power:
	$(SIGNOFF) run signoff/stanwood2k_mbist.toml -j $(THREADS) --only power,ir --out $(MBIST_POWER_DIR)
	@$(PYTHON) -c "import json; r = json.load(open('$(MBIST_POWER_DIR)/report.json')); \
	  print('memory test: power %.2f mW, drop %.3f %%' % (r['figures']['power_mw'], r['figures']['ir_drop_pct']))"
	$(MAKE) --no-print-directory check-current SIGNOFF_DIR=$(MBIST_POWER_DIR) TARGETS_DIR=$(BUILD)/targets-mbist

# CLOCK TABLES
# The committed per-group tables must be those of the routed database, to rounding.
.PHONY: check-clock-tables check-scan-final
check-clock-tables: clock-report
	@status=0; for corner in slow fast; do \
	  $(PYTHON) checks/compare_tables.py --committed runs/clock_groups_$$corner.txt \
	    --generated $(FINAL_DIR)/reports/clock_groups_$$corner.txt --ignore "Generated by" || status=1; \
	done; exit $$status

# The chains are flushed again in the routed netlist, clock tree and hold buffers included. That
# netlist is written without the bond pads and fill, which have no simulation model.
SCAN_FINAL_NETLIST = $(FINAL_DIR)/$(FINAL_STAGE)_logic.v

$(SCAN_FINAL_NETLIST): $(FINAL_DIR)/$(FINAL_STAGE).odb tools/write_netlist.tcl
	LAYOUT_DB=$< LAYOUT_NETLIST_OUT=$@ $(PNR) -exit tools/write_netlist.tcl > $(FINAL_DIR)/logs/$(FINAL_STAGE)_logic.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/logs/$(FINAL_STAGE)_logic.log; exit 1; }

SCAN_FINAL_OFF_CHAIN := $(SCAN_OFF_CHAIN)

check-scan-final: $(SCAN_FINAL_NETLIST)
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(SCAN_FINAL_NETLIST) SCAN_DIR=$(BUILD)/scan-final \
	  SCAN_OFF_CHAIN='$(SCAN_FINAL_OFF_CHAIN)'

# STATUS PINS
# The pins that the FPGA reads as levels must come from a register through buffers alone, which a
# zero-delay simulation cannot show.
STATUS_PAD_PINS := u_pad_status_lock/c2p u_pad_status_irq/c2p

.PHONY: check-pad-drivers
check-pad-drivers: $(SCAN_FINAL_NETLIST)
	$(PYTHON) checks/pad_driver.py --netlist $(SCAN_FINAL_NETLIST) $(addprefix --pin ,$(STATUS_PAD_PINS))

# PAD RING
# Stanwood-PCD 2K keeps the package and pad order of release 1.3 in a larger die: every pad, bond
# pad and corner of the ring must have release 1.3's footprint, orientation, side and place in its
# side's order. The positions themselves are the 2K's, in the integration notes' pad list.
PAD_LIST_REFERENCE ?= checks/pad_list_release_1_3.tsv

.PHONY: check-pad-order check-cases
check-pad-order: $(FINAL_DIR)/$(FINAL_STAGE).odb checks/pad_list.py $(PAD_LIST_REFERENCE)
	$(PYTHON) checks/pad_list.py --def $(FINAL_DIR)/$(FINAL_STAGE).def --order \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef --reference $(PAD_LIST_REFERENCE)

# WIDE TOPMETAL2 SPACE
# The kit's rule TM2.bR (5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um)
# draws no marker in the sign-off's deck run on this machine, so it is measured on the chip's GDS.
.PHONY: check-wide-space
check-wide-space:
	@mkdir -p $(TARGETS_DIR)
	$(PYTHON_EXE) checks/wide_space.py --gds $(FINAL_DIR)/stanwood.gds --top stanwood > $(TARGETS_DIR)/wide_space.txt 2>&1; \
	  status=$$?; cat $(TARGETS_DIR)/wide_space.txt; exit $$status

# TESTBENCH CASES
# The cases of the locked testbench must still come from the model's generator byte for byte.
check-cases:
	$(PYTHON) model/generate_cases.py --check

# MODEL TESTS
# The reference model's own tests, among them broken copies of the memory test's model that must fail.
.PHONY: check-model
check-model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/test_mbist_model.py

# CI
ci-signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --only $(CI_GROUPS)

CI_STEPS := check-tools ci-signoff check-cases check-loop check-xprop check-power-up ci-flow equiv early check-floorplan \
            check-scan check-atpg check-model check-memory-faults check-bist-patterns-rtl check-bist-stil

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	mkdir -p $(BUILD)/ci; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD)/ci/summary.txt; \
	test $$failed -eq 0

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(LINT_DIR)

# HAND-OFF TABLES
# The pad list and the port margins in the integration notes are written from the routed chip.
# Nothing is rebuilt here, so the tables are those of the layout that sign-off judged.
HANDOFF_DIR   ?= $(BUILD)/handoff
HANDOFF_NOTES ?= doc/integration.rst
PACKAGE_PINS  ?= 72
PAD_TABLE      = $(PYTHON) flow/handoff_tables.py pads --def $(FINAL_DIR)/$(FINAL_STAGE).def \
                   --lef $(PLATFORM_DIR)/lef/sg13g2_io.lef --lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef --uses flow/pad_uses.tsv --pins $(PACKAGE_PINS)
MARGIN_REPORTS = $(foreach mode,func scan,$(foreach corner,slow fast,$(HANDOFF_DIR)/port_margins_$(mode)_$(corner).tsv))
MARGIN_TABLE   = $(PYTHON) flow/handoff_tables.py margins $(addprefix --report ,$(MARGIN_REPORTS))

.PHONY: pad-table check-pads port-margins margin-table check-margins
pad-table:
	$(PAD_TABLE) --update $(HANDOFF_NOTES)

check-pads:
	@mkdir -p $(HANDOFF_DIR)
	$(PAD_TABLE) --output $(HANDOFF_DIR)/pad_list.rst --check $(HANDOFF_NOTES)

# One timer session for each mode and corner, as sign-off times them, on the hand-off SPEF of the
# corner, which equals sign-off's extraction, and the hand-off constraints as delivered.
port-margins: $(foreach corner,slow fast,$(VIEWS_DIR)/stanwood_$(corner).spef) $(VIEWS_DIR)/stanwood_func.sdc
	@mkdir -p $(HANDOFF_DIR) && rm -f $(MARGIN_REPORTS)
	@for mode in func scan; do for corner in slow fast; do \
	  report=$(HANDOFF_DIR)/port_margins_$${mode}_$${corner}; \
	  FUNC_SDC=$(VIEWS_DIR)/stanwood_func.sdc PORT_MARGIN_MODE=$$mode LAYOUT_CORNERS=$$corner LAYOUT_REPORT_FILE=$$report.tsv \
	    LAYOUT_REPORT_ODB=$(FINAL_DIR)/$(FINAL_STAGE).odb LAYOUT_REPORT_SPEF=$(VIEWS_DIR)/stanwood_$$corner.spef \
	    $(PNR) -exit flow/port_margins.tcl > $$report.log 2>&1 || { tail -n 20 $$report.log; exit 1; }; \
	  echo "port margins: $$mode mode, $$corner corner"; \
	done; done

# The shared MISO line: delay from spi_cs_n to spi_miso driven and released, at each corner.
MISO_REPORTS = $(foreach corner,slow fast,$(HANDOFF_DIR)/miso_enable_$(corner).tsv)

.PHONY: miso-enable
miso-enable: $(foreach corner,slow fast,$(VIEWS_DIR)/stanwood_$(corner).spef) flow/miso_enable.tcl
	@mkdir -p $(HANDOFF_DIR) && rm -f $(MISO_REPORTS)
	@for corner in slow fast; do \
	  report=$(HANDOFF_DIR)/miso_enable_$${corner}; \
	  LAYOUT_CORNERS=$$corner LAYOUT_REPORT_FILE=$$report.tsv LAYOUT_REPORT_ODB=$(FINAL_DIR)/$(FINAL_STAGE).odb \
	    LAYOUT_REPORT_SPEF=$(VIEWS_DIR)/stanwood_$$corner.spef $(PNR) -exit flow/miso_enable.tcl > $$report.log 2>&1 \
	    || { tail -n 20 $$report.log; exit 1; }; \
	  cat $$report.tsv; \
	done

margin-table: port-margins
	$(MARGIN_TABLE) --update $(HANDOFF_NOTES)

check-margins: port-margins
	$(MARGIN_TABLE) --output $(HANDOFF_DIR)/port_margins.rst --check $(HANDOFF_NOTES)

# SCAN PATTERNS
# The ATPG, its STIL view and the coverage bar, for Stanwood-PCD 2K and for release 1.3.
include dft/dft.mk
