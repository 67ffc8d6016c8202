# TOOLS
SYNTH ?= gatesyn
PNR   ?= laypnr -no_init -no_splash
SIM   ?= poppy
EQUIV ?= eqcheck

# The design JSON names the chip's macros, coefficient memory first, and the defines that choose
# the chip.
DESIGN_MACROS  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')
DESIGN_DEFINES := $(shell $(PYTHON) -c 'import json; defines = json.load(open("$(DESIGN_JSON)")).get("defines", {}); \
                    print(" ".join(f"{name}={value}" for name, value in defines.items()))')

KIT_REF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IO_LIB      := $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
MACRO_LIBS  := $(foreach macro,$(DESIGN_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SIM_DEFINES := $(addprefix +define+,$(DESIGN_DEFINES))

.PHONY: check-tools
check-tools:
	@for command in $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQUIV)); do \
	  command -v $$command > /dev/null || { echo "$$command is not installed"; exit 1; }; \
	done

SYNTH_DIR ?= $(BUILD)/synth
EQUIV_DIR ?= $(BUILD)/equiv
LINT_DIR  ?= $(BUILD)/lint

SYNTH_INPUTS := tools/synth.tcl constraints/func.sdc $(DESIGN_JSON) $(DESIGN_FILES)

# SYNTHESIS
# The netlist is built in a work folder and copied only when it differs, so a rebuild that
# changes nothing leaves the layout alone.
$(SYNTH_DIR)/synth.done: $(SYNTH_INPUTS)
	@rm -rf $(SYNTH_DIR)/work && mkdir -p $(SYNTH_DIR)/work
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR)/work $(THREADS) constraints/func.sdc flat '$(DESIGN_MACROS)' '$(DESIGN_DEFINES)' \
	  $(DESIGN_FILES) \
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
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR)/units $(THREADS) constraints/func.sdc units '$(DESIGN_MACROS)' '$(DESIGN_DEFINES)' \
	  $(DESIGN_FILES) \
	  > $(SYNTH_DIR)/units/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/units/synth.log; exit 1; }

$(SYNTH_DIR)/units.txt: $(SYNTH_DIR)/synth.done $(SYNTH_DIR)/units/cells.rpt tools/unit_report.py
	$(PYTHON) tools/unit_report.py $(SYNTH_DIR)/cells.rpt $(SYNTH_DIR)/units/cells.rpt > $@
	@cat $@

# LINT
# Kit cells are declared by their ports alone.
$(LINT_DIR)/lint.done: $(DESIGN_FILES) $(DESIGN_JSON) tools/lint_cells.sv
	@mkdir -p $(LINT_DIR)
	$(SYNTH) lint --rules chip --portable --top stanwood --empty-blackboxes --ours tools/lint_cells.sv \
	  $(addprefix -D ,$(DESIGN_DEFINES)) $(DESIGN_FILES) > $(LINT_DIR)/lint.log 2>&1 || { cat $(LINT_DIR)/lint.log; exit 1; }
	touch $@

# PLACED NETLIST
# The flow keeps its layouts as databases; the equivalence check reads the netlist written from them.
$(LAYOUT_DIR)/%.v: $(LAYOUT_DIR)/%.odb tools/write_netlist.tcl
	LAYOUT_DB=$< LAYOUT_NETLIST_OUT=$@ $(PNR) -exit tools/write_netlist.tcl > $(LAYOUT_DIR)/logs/$*_netlist.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/$*_netlist.log; exit 1; }

# EQUIVALENCE
# The reference is the RTL as written, with the macros as boxes at their pins.
$(EQUIV_DIR)/stanwood_ref.v: $(DESIGN_FILES) $(DESIGN_JSON)
	@mkdir -p $(EQUIV_DIR)
	$(SYNTH) ref --top stanwood --lib $(STDCELL_LIB) --lib $(IO_LIB) $(addprefix --lib ,$(MACRO_LIBS)) \
	  $(addprefix -D ,$(DESIGN_DEFINES)) --findings $(EQUIV_DIR)/stanwood_ref.findings -o $@ $(DESIGN_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 \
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
KIT_CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
                   $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
KIT_MODELS      := $(KIT_CELL_MODELS) $(foreach macro,$(DESIGN_MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)

.PHONY: check-xprop
check-xprop: $(DESIGN_FILES) checks/xprop_tb.sv
	@mkdir -p $(BUILD)/checks
	$(SIM) sim +define+FUNCTIONAL $(SIM_DEFINES) -nospecify --top xprop_tb $(DESIGN_FILES) checks/xprop_tb.sv $(KIT_MODELS) \
	  > $(BUILD)/checks/xprop.log 2>&1 || { tail -20 $(BUILD)/checks/xprop.log; exit 1; }
	@grep -q "XPROP PASS" $(BUILD)/checks/xprop.log || { tail -20 $(BUILD)/checks/xprop.log; exit 1; }
	@echo "four-state check passed"

# POWER-UP RUNS
# Silicon powers up at random, so short bench runs start from random two-state values of every
# flop and memory word of the chip, one seed each, and every bench run starts once from unknown
# values. reset_chip and saturation never load the coefficient memories, and from unknown values
# the filter sum is X, which the classifier's if chain turns into class 0 where any memory content
# gives class 3 (every threshold is -32768). Both are listed misses from an unknown start and run
# again with only the memories' words drawn at random, which must pass.
POWER_UP_DIR     ?= $(BUILD)/power-up
POWER_UP_SEEDS   ?= 1 2 3 4 5 6 7 8
POWER_UP_RUNS    ?= spi reset_chip
BENCH_RUNS       := $(patsubst +test=%,%,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))"))
CORE_PERIOD_NS   := $(shell $(PYTHON) -c "import json; print(json.load(open('$(DESIGN_JSON)'))['clocks'][0]['period_ns'])")
FOUR_STATE_MISSES = reset_chip saturation
POWER_UP_JOBS     = $(foreach run,$(FOUR_STATE_MISSES),memories:$(run):1) \
                    $(foreach run,$(BENCH_RUNS),unknown:$(run):1) \
                    $(foreach run,$(POWER_UP_RUNS),$(foreach seed,$(POWER_UP_SEEDS),random:$(run):$(seed)))

.PHONY: check-power-up
check-power-up: $(DESIGN_FILES) tb/stanwood_tb.sv tools/power_up.sh
	@rm -rf $(POWER_UP_DIR) && mkdir -p $(POWER_UP_DIR)
	@test -n "$(BENCH_RUNS)" || { echo "no bench runs in $(DESIGN_JSON)"; exit 1; }
	@printf '%s\n' $(POWER_UP_JOBS) | tr ':' ' ' | xargs -P $(THREADS) -L 1 sh -c \
	  'tools/power_up.sh $(POWER_UP_DIR) "$$0" "$$1" "$$2" $(CORE_PERIOD_NS) $(SIM_DEFINES) $(DESIGN_FILES) tb/stanwood_tb.sv $(KIT_MODELS)' \
	  > $(POWER_UP_DIR)/results.txt || true
	@sort $(POWER_UP_DIR)/results.txt
	@jobs=$$(printf '%s\n' $(POWER_UP_JOBS) | wc -l); lines=$$(wc -l < $(POWER_UP_DIR)/results.txt); \
	failed=$$(grep -c ": FAIL" $(POWER_UP_DIR)/results.txt); listed=0; \
	for run in $(FOUR_STATE_MISSES); do \
	  if grep -q "^$$run, unknown start, seed 1: FAIL" $(POWER_UP_DIR)/results.txt; then listed=$$((listed + 1)); fi; \
	done; \
	echo "$$lines of $$jobs runs reported, $$failed failed, $$listed of them listed misses (unknown start, X pessimism)"; \
	test $$lines -eq $$jobs && test $$failed -eq $$listed

# LOOP COMPARISON
# The grade's PLL moves work between its pipeline stages, and its arithmetic is to stay bit-exact.
# checks/dpll_compare_tb.sv runs it beside release 1.3's PLL, taken from the repository's history
# and renamed, on the same random stimulus, and compares every output in every cycle. A missing
# commit, a failed compile or a missing result line is a failure.
LOOP_REFERENCE_COMMIT ?= 6c224c8115aeb070417a013a14182d3a8efd901a
LOOP_SEEDS            ?= 1 2 3 4
LOOP_DIR              ?= $(BUILD)/checks/loop

.PHONY: check-loop
check-loop: rtl/stanwood_pkg.sv rtl/dpll.sv checks/dpll_compare_tb.sv
	@rm -rf $(LOOP_DIR) && mkdir -p $(LOOP_DIR)
	git show $(LOOP_REFERENCE_COMMIT):rtl/dpll.sv > $(LOOP_DIR)/dpll_release_1_3.orig.sv
	sed 's/^module dpll$$/module dpll_release_1_3/' $(LOOP_DIR)/dpll_release_1_3.orig.sv > $(LOOP_DIR)/dpll_release_1_3.sv
	@grep -q '^module dpll_release_1_3$$' $(LOOP_DIR)/dpll_release_1_3.sv || { echo "reference module not renamed"; exit 1; }
	@for seed in $(LOOP_SEEDS); do \
	  $(SIM) sim --top dpll_compare_tb --seed $$seed rtl/stanwood_pkg.sv rtl/dpll.sv $(LOOP_DIR)/dpll_release_1_3.sv \
	    checks/dpll_compare_tb.sv > $(LOOP_DIR)/seed_$$seed.log 2>&1; status=$$?; \
	  grep "runs of" $(LOOP_DIR)/seed_$$seed.log | sed "s/^/seed $$seed: /"; \
	  test $$status -eq 0 && grep -q "^LOOP COMPARE PASS" $(LOOP_DIR)/seed_$$seed.log \
	    || { tail -5 $(LOOP_DIR)/seed_$$seed.log; echo "loop comparison failed at seed $$seed"; exit 1; }; \
	done
	@echo "loop comparison passed"

# STANDARD CONFIGURATION
# The checks against earlier releases run the standard chip, whichever chip DESIGN_JSON names. Its
# design JSON sets no defines.
STANDARD_JSON      := design125.json
STANDARD_FILES     := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(STANDARD_JSON)"))["files"]))')
STANDARD_MACROS    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(STANDARD_JSON)"))["macros"]))')
STANDARD_DEFINES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(STANDARD_JSON)")).get("defines", {})))')
STANDARD_PERIOD_NS := $(shell $(PYTHON) -c "import json; print(json.load(open('$(STANDARD_JSON)'))['clocks'][0]['period_ns'])")
STANDARD_LIBS      := $(foreach macro,$(STANDARD_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
STANDARD_MODELS    := $(KIT_CELL_MODELS) $(foreach macro,$(STANDARD_MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)

# RELEASE BENCHES
# The bench of release 2.1 and that of release 2.2, each taken unchanged from the repository's
# history, run each of their runs to the end on the current RTL in the standard configuration, in
# the four-state simulator, with the memories' words drawn at random as for the power-up runs'
# listed misses. The runs come from that commit's design JSON. A missing commit, a failed compile
# or a missing pass line is a failure.
#
# Both benches' spi run checks the third record of its overrun test as a record of line 0 and then
# requires line number 2 there, so it fails whenever a third record comes, which the specification
# allows. Since release 3.0.1 a pixel without events closes at once and the third record comes.
# That run is a listed miss: it must end with this one error and no other.
BENCH_MISS_RUN   := spi
BENCH_MISS_ERROR := record byte 3 mismatch: expected 0x00, got 0x02
BENCH_2_1_COMMIT ?= ac8bbbc
BENCH_2_1_DIR    ?= $(BUILD)/checks/bench-2-1
BENCH_2_1_FILES  ?= $(STANDARD_FILES)
BENCH_2_2_COMMIT ?= c8a12a0
BENCH_2_2_DIR    ?= $(BUILD)/checks/bench-2-2
BENCH_2_2_FILES  ?= $(STANDARD_FILES)
BENCH_JOBS       ?= 4

check-bench-2-1: BENCH_RELEASE = 2.1
check-bench-2-1: BENCH_COMMIT = $(BENCH_2_1_COMMIT)
check-bench-2-1: BENCH_DIR = $(BENCH_2_1_DIR)
check-bench-2-1: BENCH_FILES = $(BENCH_2_1_FILES)
check-bench-2-2: BENCH_RELEASE = 2.2
check-bench-2-2: BENCH_COMMIT = $(BENCH_2_2_COMMIT)
check-bench-2-2: BENCH_DIR = $(BENCH_2_2_DIR)
check-bench-2-2: BENCH_FILES = $(BENCH_2_2_FILES)

.PHONY: check-bench-2-1 check-bench-2-2
check-bench-2-1: $(BENCH_2_1_FILES) tools/power_up.sh
check-bench-2-2: $(BENCH_2_2_FILES) tools/power_up.sh
check-bench-2-1 check-bench-2-2: $(STANDARD_JSON)
	@test -z "$(STANDARD_DEFINES)" || { echo "$(STANDARD_JSON) sets defines ($(STANDARD_DEFINES))"; exit 1; }
	@rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR)
	git show $(BENCH_COMMIT):tb/stanwood_tb.sv > $(BENCH_DIR)/stanwood_tb.sv
	git show $(BENCH_COMMIT):$(STANDARD_JSON) > $(BENCH_DIR)/design.json
	$(PYTHON) -c "import json; print('\n'.join(a.split('=', 1)[1] for a in json.load(open('$(BENCH_DIR)/design.json'))['bench']['plusargs']))" \
	  > $(BENCH_DIR)/runs.txt
	@xargs -P $(BENCH_JOBS) -I RUN tools/power_up.sh $(BENCH_DIR) memories RUN 1 $(STANDARD_PERIOD_NS) \
	  $(BENCH_FILES) $(BENCH_DIR)/stanwood_tb.sv $(STANDARD_MODELS) < $(BENCH_DIR)/runs.txt \
	  > $(BENCH_DIR)/results.txt || true
	@sort $(BENCH_DIR)/results.txt
	@runs=$$(wc -l < $(BENCH_DIR)/runs.txt); passed=$$(grep -c ": pass$$" $(BENCH_DIR)/results.txt); \
	miss_log=$(BENCH_DIR)/memories.$(BENCH_MISS_RUN).1.log; listed=0; \
	if grep -q "^$(BENCH_MISS_RUN), memories start, seed 1: FAIL" $(BENCH_DIR)/results.txt \
	  && test "$$(grep -c '^ERROR' $$miss_log)" -eq 1 && grep -q "^ERROR at .*: $(BENCH_MISS_ERROR)$$" $$miss_log \
	  && grep -q "^1 errors$$" $$miss_log; then listed=1; fi; \
	echo "release $(BENCH_RELEASE) bench on the current RTL: $$passed of $$runs runs passed, $$listed listed miss ($(BENCH_MISS_RUN))"; \
	test $$runs -gt 0 && test $$((passed + listed)) -eq $$runs

# RELEASE 2.2 EQUIVALENCE
# Up to release 3.0 the standard configuration did what release 2.2's RTL does. Release 3.0.1
# repairs the line timer in both configurations (pixel closes that follow each detector's strobes,
# the counter sets after a cut line, and a line_sync sampled one edge before frame_sync), so the
# standard configuration no longer equals release 2.2's RTL and this proof fails. It is kept to
# show what changed, and is no longer among the sign-off's own checks or CI. Both RTLs are
# synthesized with their stages, by the current script and constraints, and each netlist is proved
# against a reference written from the other RTL: the current standard netlist against release
# 2.2's RTL (to-release), and release 2.2's netlist against the current standard RTL
# (from-release). Both proofs hold scan_en low, as the netlist checks above do, and compare the
# macros at their pins. Release 2.2's sources and file list are taken from its commit. A missing
# commit, a failed synthesis or reference, or any exit of the checker but 0 is a failure. A source
# edited in the release folder after a first run is taken as it stands, so a broken copy can be
# shown to fail.
EQUIV_2_2_COMMIT ?= c8a12a0
EQUIV_2_2_DIR    ?= $(BUILD)/equiv-2-2
EQUIV_2_2_FILES  := $(shell git show $(EQUIV_2_2_COMMIT):$(STANDARD_JSON) 2>/dev/null \
                      | $(PYTHON) -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))' 2>/dev/null)
EQUIV_2_2_SOURCES := $(addprefix $(EQUIV_2_2_DIR)/release/src/,$(EQUIV_2_2_FILES))

$(EQUIV_2_2_DIR)/release/src.done:
	@git cat-file -e $(EQUIV_2_2_COMMIT)^{commit} 2>/dev/null || { echo "release 2.2 ($(EQUIV_2_2_COMMIT)) is not in this checkout's history"; exit 1; }
	@test -n "$(EQUIV_2_2_FILES)" || { echo "no file list in $(EQUIV_2_2_COMMIT):$(STANDARD_JSON)"; exit 1; }
	rm -rf $(EQUIV_2_2_DIR)/release/src && mkdir -p $(EQUIV_2_2_DIR)/release/src
	git show $(EQUIV_2_2_COMMIT):$(STANDARD_JSON) > $(EQUIV_2_2_DIR)/release/src/design.json
	@$(PYTHON) -c "import json, sys; sys.exit('release 2.2 sets defines' if json.load(open('$(EQUIV_2_2_DIR)/release/src/design.json')).get('defines') else 0)"
	for file in $(EQUIV_2_2_FILES); do \
	  mkdir -p $(EQUIV_2_2_DIR)/release/src/$$(dirname $$file) && git show $(EQUIV_2_2_COMMIT):$$file > $(EQUIV_2_2_DIR)/release/src/$$file || exit 1; \
	done
	touch $@

$(EQUIV_2_2_SOURCES): $(EQUIV_2_2_DIR)/release/src.done
	@test -s $@

# $(call equiv_2_2_side,SIDE,SOURCES)
define equiv_2_2_side
$(EQUIV_2_2_DIR)/$(1)/synth.done: $(2) tools/synth.tcl constraints/func.sdc
	@rm -rf $(EQUIV_2_2_DIR)/$(1)/synth && mkdir -p $(EQUIV_2_2_DIR)/$(1)/synth
	$(SYNTH) tools/synth.tcl $(EQUIV_2_2_DIR)/$(1)/synth $(THREADS) constraints/func.sdc flat '$(STANDARD_MACROS)' '' $(2) \
	  > $(EQUIV_2_2_DIR)/$(1)/synth.log 2>&1 || { tail -30 $(EQUIV_2_2_DIR)/$(1)/synth.log; exit 1; }
	touch $$@

$(EQUIV_2_2_DIR)/$(1)/ref.done: $(2)
	@rm -rf $(EQUIV_2_2_DIR)/$(1)/ref && mkdir -p $(EQUIV_2_2_DIR)/$(1)/ref
	$(SYNTH) ref --top stanwood --lib $(STDCELL_LIB) --lib $(IO_LIB) $(addprefix --lib ,$(STANDARD_LIBS)) \
	  --findings $(EQUIV_2_2_DIR)/$(1)/ref/stanwood_ref.findings -o $(EQUIV_2_2_DIR)/$(1)/ref/stanwood_ref.v $(2) \
	  > $(EQUIV_2_2_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(EQUIV_2_2_DIR)/$(1)/ref.log; exit 1; }
	touch $$@
endef
$(eval $(call equiv_2_2_side,main,$(STANDARD_FILES)))
$(eval $(call equiv_2_2_side,release,$(EQUIV_2_2_SOURCES)))

# $(call equiv_2_2_job,NAME,REFERENCE SIDE,NETLIST SIDE)
define equiv_2_2_job
$(EQUIV_2_2_DIR)/$(1)/pass: $(EQUIV_2_2_DIR)/$(2)/ref.done $(EQUIV_2_2_DIR)/$(3)/synth.done tools/eqcheck/stanwood.yaml \
    tools/eqcheck/pads.v tools/eqcheck/tri_pad.lib
	rm -rf $(EQUIV_2_2_DIR)/$(1) && mkdir -p $(EQUIV_2_2_DIR)/$(1)/in
	cp $(EQUIV_2_2_DIR)/$(2)/ref/stanwood_ref.v $(EQUIV_2_2_DIR)/$(2)/ref/stanwood_ref.v.boxes tools/eqcheck/pads.v \
	  tools/eqcheck/tri_pad.lib $(EQUIV_2_2_DIR)/$(1)/in/
	cp $(EQUIV_2_2_DIR)/$(3)/synth/stanwood.v $(EQUIV_2_2_DIR)/$(1)/in/stanwood.v
	cp -r $(EQUIV_2_2_DIR)/$(3)/synth/stages $(EQUIV_2_2_DIR)/$(1)/in/stages
	sed -e 's|@STDCELL_LIB@|$(STDCELL_LIB)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@CONSTANTS@|scan_en: 0|' \
	  -e 's|@COEF_LIB@|$(word 1,$(STANDARD_LIBS))|' -e 's|@LINE_LIB@|$(word 2,$(STANDARD_LIBS))|' \
	  tools/eqcheck/stanwood.yaml > $(EQUIV_2_2_DIR)/$(1)/job.yaml
	cd $(EQUIV_2_2_DIR)/$(1) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	@grep -m 1 "Verdict" $(EQUIV_2_2_DIR)/$(1)/run.log | sed 's/^.*Verdict/$(1): verdict/'
	touch $$@
endef
$(eval $(call equiv_2_2_job,to-release,release,main))
$(eval $(call equiv_2_2_job,from-release,main,release))

.PHONY: equiv-2-2
equiv-2-2: $(EQUIV_2_2_DIR)/to-release/pass $(EQUIV_2_2_DIR)/from-release/pass
	@echo "the standard configuration's RTL is equal to release 2.2's ($(EQUIV_2_2_COMMIT)) in both directions"
