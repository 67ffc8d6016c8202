# READ-BACK
# A one-off check, outside sign-off, that other readers take the views. It sits apart from the
# layout's settings, so that a change here leaves the layout as it is. The timer reads the
# netlist with each corner's SPEF in each mode, once with the views' SPEF and once with the
# sign-off run's own, so that extraction and timing can be told apart. Its slack is compared
# with that of the sign-off run in READBACK_SIGNOFF, which must have judged this layout.
READBACK_DIR       ?= $(BUILD)/views-readback
READBACK_SIGNOFF   ?= $(BUILD)/signoff/stanwood
READBACK_TOLERANCE ?= 0.005
READBACK_SLACKS     = $(foreach mode,func scan,$(foreach corner,$(VIEW_CORNERS),$(foreach spef,views signoff open,\
                        $(READBACK_DIR)/slack_$(mode)_$(corner)_$(spef).txt)))
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_typ  = typ_1p20V_25C
SIGNOFF_CORNER_fast = fast_1p32V_m40C

# slack_MODE_CORNER_SPEF.txt
readback_field = $(word $(1),$(subst _, ,$*))
readback_spef = $(if $(filter views open,$(call readback_field,3)),$(VIEWS_DIR)/stanwood_$(call readback_field,2).spef,\
                  $(READBACK_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(call readback_field,2)).spef)

# The layout tool's timer was seen to read the forwarded-clock group up to 25 ps below sign-off
# at the typical and fast corners, so the open timer also reads the views, and stands in for it.
readback_timer = $(if $(filter open,$(call readback_field,3)),openroad -no_init,$(PNR))

$(READBACK_DIR)/slack_%.txt: $(filter-out %.gds %.lib,$(VIEW_FILES)) $(READBACK_SIGNOFF)/report.json flow/readback_timing.tcl
	@mkdir -p $(READBACK_DIR)
	READBACK_MODE=$(call readback_field,1) READBACK_CORNER=$(call readback_field,2) READBACK_VIEWS=$(VIEWS_DIR) \
	  READBACK_SPEF=$(strip $(readback_spef)) READBACK_OUT=$@.new $(readback_timer) -exit flow/readback_timing.tcl > $(READBACK_DIR)/slack_$*.log 2>&1 \
	  || (tail -n 30 $(READBACK_DIR)/slack_$*.log; exit 1)
	mv $@.new $@

$(READBACK_DIR)/abstract.txt: $(VIEWS_DIR)/stanwood.lef $(VIEWS_DIR)/stanwood.v flow/readback_abstract.tcl
	@mkdir -p $(READBACK_DIR)
	@rm -f $@
	READBACK_VIEWS=$(VIEWS_DIR) READBACK_DIR=$(READBACK_DIR) READBACK_OUT=$@.new $(PNR) -exit flow/readback_abstract.tcl \
	  > $(READBACK_DIR)/abstract.log 2>&1 || (tail -n 30 $(READBACK_DIR)/abstract.log; exit 1)
	READBACK_VIEWS=$(VIEWS_DIR) READBACK_DIR=$(READBACK_DIR) READBACK_OUT=$@.new READBACK_BOARD=1 $(PNR) -exit flow/readback_abstract.tcl \
	  > $(READBACK_DIR)/board.log 2>&1 || (tail -n 30 $(READBACK_DIR)/board.log; exit 1)
	mv $@.new $@

$(READBACK_DIR)/models.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/stanwood_$(corner).lib) flow/readback_models.tcl
	@mkdir -p $(READBACK_DIR)
	READBACK_VIEWS=$(VIEWS_DIR) READBACK_OUT=$@.new $(PNR) -exit flow/readback_models.tcl > $(READBACK_DIR)/models.log 2>&1 \
	  || (tail -n 30 $(READBACK_DIR)/models.log; exit 1)
	mv $@.new $@

$(READBACK_DIR)/gds.txt: $(FINAL_DIR)/stanwood.gds flow/readback_gds.py
	@mkdir -p $(READBACK_DIR)
	$(PYTHON_EXE) flow/readback_gds.py $< > $@.new && mv $@.new $@

.PHONY: views-readback
views-readback: $(READBACK_SLACKS) $(READBACK_DIR)/abstract.txt $(READBACK_DIR)/models.txt $(READBACK_DIR)/gds.txt
	$(PYTHON) flow/readback_report.py --signoff $(READBACK_SIGNOFF)/report.json --def $(FINAL_DIR)/$(FINAL_STAGE).def \
	  --slacks $(READBACK_SLACKS) --abstract $(READBACK_DIR)/abstract.txt --models $(READBACK_DIR)/models.txt \
	  --gds $(READBACK_DIR)/gds.txt --tolerance $(READBACK_TOLERANCE) > $(READBACK_DIR)/summary.rst; \
	  status=$$?; cat $(READBACK_DIR)/summary.rst; exit $$status
