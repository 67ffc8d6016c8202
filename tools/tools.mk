# TOOLS
SYNTH ?= gatesyn
PNR   ?= laypnr -no_init -no_splash
SIM   ?= poppy
EQUIV ?= eqcheck

KIT_REF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IO_LIB      := $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
MACRO_LIBS  := $(foreach macro,RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist,\
                 $(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: check-tools
check-tools:
	@for command in $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQUIV)); do \
	  command -v $$command > /dev/null || { echo "$$command is not installed"; exit 1; }; \
	done

SYNTH_DIR ?= $(BUILD)/synth
EQUIV_DIR ?= $(BUILD)/equiv
LINT_DIR  ?= $(BUILD)/lint

SYNTH_INPUTS := tools/synth.tcl constraints/func.sdc design.json $(DESIGN_FILES)

# SYNTHESIS
# The netlist is built in a work folder and copied only when it differs, so a rebuild that
# changes nothing leaves the layout alone.
$(SYNTH_DIR)/synth.done: $(SYNTH_INPUTS)
	@rm -rf $(SYNTH_DIR)/work && mkdir -p $(SYNTH_DIR)/work
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR)/work $(THREADS) constraints/func.sdc flat $(DESIGN_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	cmp -s $(SYNTH_DIR)/work/stanwood.v $(SYNTH_DIR)/stanwood.v || cp $(SYNTH_DIR)/work/stanwood.v $(SYNTH_DIR)/stanwood.v
	rm -rf $(SYNTH_DIR)/stages && mv $(SYNTH_DIR)/work/stages $(SYNTH_DIR)/stages
	cp $(SYNTH_DIR)/work/*.rpt $(SYNTH_DIR)/
	touch $@

$(SYNTH_DIR)/stanwood.v: $(SYNTH_DIR)/synth.done
	@test -s $@

# The units keep their borders in a second build, which only counts their cells.
$(SYNTH_DIR)/units/cells.rpt: $(SYNTH_INPUTS)
	@mkdir -p $(SYNTH_DIR)/units
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR)/units $(THREADS) constraints/func.sdc units $(DESIGN_FILES) \
	  > $(SYNTH_DIR)/units/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/units/synth.log; exit 1; }

$(SYNTH_DIR)/units.txt: $(SYNTH_DIR)/synth.done $(SYNTH_DIR)/units/cells.rpt tools/unit_report.py
	$(PYTHON) tools/unit_report.py $(SYNTH_DIR)/cells.rpt $(SYNTH_DIR)/units/cells.rpt > $@
	@cat $@

# LINT
# Kit cells are declared by their ports alone.
$(LINT_DIR)/lint.done: $(DESIGN_FILES) design.json tools/lint_cells.sv
	@mkdir -p $(LINT_DIR)
	$(SYNTH) lint --rules chip --portable --top stanwood --empty-blackboxes --ours tools/lint_cells.sv \
	  $(DESIGN_FILES) > $(LINT_DIR)/lint.log 2>&1 || { cat $(LINT_DIR)/lint.log; exit 1; }
	touch $@

# PLACED NETLIST
# The flow keeps its layouts as databases; the equivalence check reads the netlist written from them.
$(LAYOUT_DIR)/%.v: $(LAYOUT_DIR)/%.odb tools/write_netlist.tcl
	LAYOUT_DB=$< LAYOUT_NETLIST_OUT=$@ $(PNR) -exit tools/write_netlist.tcl > $(LAYOUT_DIR)/logs/$*_netlist.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/$*_netlist.log; exit 1; }

# EQUIVALENCE
# The reference is the RTL as written, with the macros as boxes at their pins.
$(EQUIV_DIR)/stanwood_ref.v: $(DESIGN_FILES) design.json
	@mkdir -p $(EQUIV_DIR)
	$(SYNTH) ref --top stanwood --lib $(STDCELL_LIB) --lib $(IO_LIB) $(addprefix --lib ,$(MACRO_LIBS)) \
	  --findings $(EQUIV_DIR)/stanwood_ref.findings -o $@ $(DESIGN_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# eqcheck refuses inputs in its working folder, so each job runs in its own folder with the
# inputs one level below. Read from Liberty, the pads would be boxes that stop clocks and held
# inputs, so both designs take them from tools/eqcheck/pads.v. eqcheck refuses a Z in Verilog, so
# the tri-state pad is a cell of tools/eqcheck/tri_pad.lib, whose three-state function it reads as
# value and enable. The placed netlist carries the scan chains, whose outputs share host_data[3:0]
# in test mode, so it is compared in functional mode alone.
# $(call equiv_job,NAME,NETLIST,CONSTANTS)
define equiv_job
$(EQUIV_DIR)/$(1)/pass: $(2) $(EQUIV_DIR)/stanwood_ref.v $(SYNTH_DIR)/synth.done tools/eqcheck/stanwood.yaml tools/eqcheck/pads.v \
    tools/eqcheck/tri_pad.lib
	rm -rf $(EQUIV_DIR)/$(1) && mkdir -p $(EQUIV_DIR)/$(1)/in
	cp $(EQUIV_DIR)/stanwood_ref.v $(EQUIV_DIR)/stanwood_ref.v.boxes tools/eqcheck/pads.v tools/eqcheck/tri_pad.lib $(EQUIV_DIR)/$(1)/in/
	cp $(2) $(EQUIV_DIR)/$(1)/in/stanwood.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/$(1)/in/stages
	sed -e 's|@STDCELL_LIB@|$(STDCELL_LIB)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@CONSTANTS@|$(3)|' \
	  -e 's|@COEF_LIB@|$(word 1,$(MACRO_LIBS))|' -e 's|@LINE_LIB@|$(word 2,$(MACRO_LIBS))|' \
	  tools/eqcheck/stanwood.yaml > $(EQUIV_DIR)/$(1)/job.yaml
	cd $(EQUIV_DIR)/$(1) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	touch $$@
endef
$(eval $(call equiv_job,synth,$(SYNTH_DIR)/stanwood.v,scan_en: 0))
$(eval $(call equiv_job,place,$(LAYOUT_DIR)/2_place.v,scan_en: 0$(comma) test_mode: 0))
# The released chip: the ECO's routed netlist, spare cells included, which no output reads.
$(eval $(call equiv_job,final,$(FINAL_DIR)/$(FINAL_STAGE)_logic.v,scan_en: 0$(comma) test_mode: 0))

# FOUR-STATE CHECK
# The chip runs from unknown state through reset in the four-state simulator, with the kit's own
# cell and memory models; no control output may be unknown afterwards.
KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v

.PHONY: check-xprop
check-xprop: $(DESIGN_FILES) checks/xprop_tb.sv
	@mkdir -p $(BUILD)/checks
	$(SIM) sim +define+FUNCTIONAL -nospecify --top xprop_tb $(DESIGN_FILES) checks/xprop_tb.sv $(KIT_MODELS) \
	  > $(BUILD)/checks/xprop.log 2>&1 || { tail -20 $(BUILD)/checks/xprop.log; exit 1; }
	@grep -q "XPROP PASS" $(BUILD)/checks/xprop.log || { tail -20 $(BUILD)/checks/xprop.log; exit 1; }
	@echo "four-state check passed"
