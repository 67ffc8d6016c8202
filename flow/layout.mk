# LAYOUT FLOW
# Stages run from the project's root. Each reads the database of the one before and writes its own.

LAYOUT_DIR     ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(BUILD)/synth/stanwood.v
FUNC_SDC       ?= constraints/func.sdc
SCAN_SDC       ?= constraints/scan.sdc
LAYOUT_THREADS ?= 8
PYTHON_EXE     ?= python3
KLAYOUT        ?= klayout

export LAYOUT_DIR LAYOUT_NETLIST FUNC_SDC SCAN_SDC LAYOUT_THREADS

# KIT
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export KLAYOUT_TECH_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

# FLOORPLAN
# Stanwood-PCD 2K has a die of its own, in the pad order and package of the 125 MHz grade. The
# core is sized for 56% utilization, standard cells and macros over the core with fill left out.
# The macros are six line memories of 784.48 x 336.46 um and three coefficient memories of
# 784.48 x 64.36 um, 1,735,144 um2 together. The core side comes from the standard-cell area of
# release 3.0.1's routed chip in release 3.0's core (run record Release 3.0.1):
# sqrt((634,104 um2 + 1,735,144 um2) / 0.56).
export CORE_SIZE          ?= 2056.90
export DIE_SIZE           ?= 2744.28
export UTILIZATION_TARGET ?= 56
export UTILIZATION_TOLERANCE ?= 0.5
MACRO_AREA := $(shell awk 'BEGIN { print 6 * 784.48 * 336.46 + 3 * 784.48 * 64.36 }')
export MACRO_AREA
export IO_OFFSET          ?= 132
export RING_SPACE         ?= 30
export PAD_ORDER          ?= flow/pad_order.tsv
export NORTH_BAND         ?= 100
export SOUTH_BAND         ?= 90
# Line memories: three rows of two in the north-east, one detector a row. The upper two rows face
# the accumulator channel, the third faces south onto the third accumulator's band.
export LINE_EAST_OFFSET   ?= 40
export LINE_CHANNEL       ?= 40
export ACCUMULATOR_CHANNEL ?= 200
export LINE_BACK_CHANNEL  ?= 40
export ACCUMULATOR_BAND   ?= 200
export COEF_CHANNEL       ?= 40
export MACRO_CHANNEL      ?= 40
export COEF_EAST_OFFSET   ?= 0
export COEF_WEST_OFFSET   ?= 100
export MACRO_HALO         ?= 5
export PIN_KEEPOUT        ?= 15
export PORT_BAND          ?= 100
export PORT_BOX_WIDTH     ?= 24
export PORT_BOX_DEPTH     ?= 30
export PLACED_UTILIZATION_MARGIN ?= 8

# POWER GRID
# The ring's wires are 10 um wide. On TopMetal2 (north and south) the kit's rule TM2.bR asks for
# 5 um beside a line wider than 5 um over a run of more than 50 um, so the two nets keep 5 um apart.
export CORE_RING_WIDTH    ?= 10
export CORE_RING_SPACING  ?= 5
export CORE_RING_OFFSET   ?= 3
export STRIPE_WIDTH       ?= 6
export STRIPE_PITCH       ?= 75.6
export MACRO_STRIPE_WIDTH ?= 3
export MACRO_STRIPE_PITCH ?= 30

# PLACEMENT
export PLACE_DENSITY      ?= 0.50
export TREE_FANOUT        ?= 64
export MAX_WIRE_LENGTH    ?= 700
export SCAN_CHAINS        ?= 4

# SPARE CELLS
# About 30 clusters over the logic of the core, each of ten cells and three tie cells. The spare
# registers stay off the scan chains: their clocks are tied low and they serve no function.
export SPARE_PITCH        ?= 200
export SPARE_REACH        ?= 40
export SPARE_NEIGHBOURS   ?= 150
export SPARE_TIE_FANOUT   ?= 8
export SPARE_CELLS        ?= sg13g2_dfrbpq_1 sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 \
                             sg13g2_a21oi_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_1
SCAN_OFF_CHAIN            ?= spare_*_0

# CLOCK TREE AND HOLD
export CLOCK_TRUNK_BUFFERS ?= 3
export CLOCK_TRUNK_CELL   ?= sg13g2_buf_16
export CLOCK_TRUNK_LAYERS ?= Metal5-TopMetal1
export CLOCK_MAX_SKEW     ?= 0.3
export SRAM_CLOCK_LEAD    ?= 0.15
export SRAM_CLOCK_DELAY_CELL ?= sg13g2_buf_2
export HOLD_MARGIN        ?= 0.05
export SRAM_HOLD_MARGIN   ?= 0.1
export CLOCK_INSERTION_LIMIT ?= 3.5
export CLOCK_SKEW_LIMIT   ?= 0.6
export HOST_CLOCK_DELAY_CELLS ?= sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1
export HOLD_BUFFER_LIMIT  ?= 8

# ROUTING
# The routed chip's last step repairs setup to this margin on the extracted wires, and buffers any
# net that breaks the load limit or this slew, 0.2 ns inside the slow corner's limit of 2.507 ns.
export ECO_MAX_SLEW       ?= 2.3
export ECO_SETUP_MARGIN   ?= 0.05
export ECO_SLEW_BUFFER    ?= sg13g2_buf_4
# A clock net's driver is resized over this slew at any clock pin at the slow corner: sign-off's
# limit is 150 ps at the typical corner, where the tree's slews are about two thirds as large.
export ECO_CLOCK_SLEW     ?= 0.2
# TopMetal2 is left to the power grid. The router knows only its 2 um spacing, and signal wires
# beside the 6 um stripes broke the kit's 5 um rule for wide lines (TM2.bR).
export MIN_ROUTING_LAYER  ?= Metal1
export MAX_ROUTING_LAYER  ?= TopMetal1
export MIN_SIGNAL_LAYER   ?= Metal2
export METAL2_ADJUSTMENT  ?= 0.65
export METAL3_ADJUSTMENT  ?= 0.5
export UPPER_ADJUSTMENT   ?= 0.15

# FINAL DATABASE
# The GDS, the views and the reports take the full flow's final database.
export FINAL_DIR          ?= $(LAYOUT_DIR)
export FINAL_STAGE        ?= 5_final

# STAGES
# A stage that fails leaves no database behind, so make starts again from it.
LAYOUT_SETUP = flow/setup.tcl flow/layout.mk $(FUNC_SDC)

define run_stage
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@rm -f $(LAYOUT_DIR)/$(1).odb
	$(PNR) -exit flow/$(2).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 || (tail -n 30 $(LAYOUT_DIR)/logs/$(1).log; exit 1)
	@grep -h "^stage " $(LAYOUT_DIR)/logs/$(1).log || true
endef

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_NETLIST) $(LAYOUT_SETUP) flow/floorplan.tcl flow/pads.tcl flow/macros.tcl $(PAD_ORDER)
	$(call run_stage,1_floorplan,floorplan)

$(LAYOUT_DIR)/1_scan.odb: $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_SETUP) flow/scan_insert.tcl
	$(call run_stage,1_scan,scan_insert)

$(LAYOUT_DIR)/1_pdn.odb: $(LAYOUT_DIR)/1_scan.odb $(LAYOUT_SETUP) flow/pdn.tcl
	$(call run_stage,1_pdn,pdn)

$(LAYOUT_DIR)/2_1_global.odb: $(LAYOUT_DIR)/1_pdn.odb $(LAYOUT_SETUP) flow/place.tcl
	$(call run_stage,2_1_global,place)

$(LAYOUT_DIR)/2_2_stitch.odb: $(LAYOUT_DIR)/2_1_global.odb $(LAYOUT_SETUP) flow/scan_stitch.tcl
	$(call run_stage,2_2_stitch,scan_stitch)

$(LAYOUT_DIR)/2_place.odb: $(LAYOUT_DIR)/2_2_stitch.odb $(LAYOUT_SETUP) flow/legalize.tcl flow/spares.tcl
	$(call run_stage,2_place,legalize)

$(LAYOUT_DIR)/3_cts.odb: $(LAYOUT_DIR)/2_place.odb $(LAYOUT_SETUP) $(SCAN_SDC) flow/cts.tcl
	$(call run_stage,3_cts,cts)

$(LAYOUT_DIR)/4_1_groute.odb: $(LAYOUT_DIR)/3_cts.odb $(LAYOUT_SETUP) $(SCAN_SDC) flow/groute.tcl
	$(call run_stage,4_1_groute,groute)

$(LAYOUT_DIR)/4_route.odb: $(LAYOUT_DIR)/4_1_groute.odb $(LAYOUT_SETUP) flow/route.tcl
	$(call run_stage,4_route,route)

$(LAYOUT_DIR)/4_2_eco.odb: $(LAYOUT_DIR)/4_route.odb $(LAYOUT_SETUP) flow/route_eco.tcl
	$(call run_stage,4_2_eco,route_eco)

$(LAYOUT_DIR)/5_final.odb: $(LAYOUT_DIR)/4_2_eco.odb $(LAYOUT_SETUP) $(SCAN_SDC) flow/finish.tcl
	$(call run_stage,5_final,finish)

# GDS
# Cell layouts come from the kit. The bond pads are cells of the database, streamed with the
# platform's layout, whose origin is its lower-left corner as in its LEF.
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
  $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
GDS_CELLS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
  $(SRAM_DIR)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds

$(FINAL_DIR)/stanwood.gds: $(FINAL_DIR)/$(FINAL_STAGE).odb flow/gds_merge.py
	KLAYOUT_TECH_DIR=$(KLAYOUT_TECH_DIR) KLAYOUT=$(KLAYOUT) $(PYTHON_EXE) flow/gds_merge.py --def $(FINAL_DIR)/$(FINAL_STAGE).def \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --map $(PLATFORM_DIR)/sg13g2.map --out $@ > $(FINAL_DIR)/logs/gds.log 2>&1 \
	  || (tail -n 30 $(FINAL_DIR)/logs/gds.log; exit 1)
	@tail -n 12 $(FINAL_DIR)/logs/gds.log

# HAND-OFF VIEWS
# One session writes the abstract and the netlists, and one session a corner its SPEF and
# timing model, so the corners run side by side under make -j. The constraints are handed over
# with their reasons.
VIEWS_DIR = $(FINAL_DIR)/views
VIEWS_NOMINAL_SPEF = $(FINAL_DIR)/views_nominal.spef
VIEW_CORNERS = slow typ fast
VIEW_FILES = $(FINAL_DIR)/stanwood.gds $(VIEWS_DIR)/stanwood.lef $(VIEWS_DIR)/stanwood.v $(VIEWS_DIR)/stanwood.pg.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/stanwood_$(corner).lib $(VIEWS_DIR)/stanwood_$(corner).spef) \
  $(VIEWS_DIR)/stanwood_func.sdc $(VIEWS_DIR)/stanwood_scan.sdc

$(VIEWS_DIR)/stanwood.lef $(VIEWS_DIR)/stanwood.v $(VIEWS_DIR)/stanwood.pg.v &: $(FINAL_DIR)/$(FINAL_STAGE).odb flow/views_abstract.tcl
	@mkdir -p $(VIEWS_DIR) $(FINAL_DIR)/logs
	LAYOUT_DIR=$(FINAL_DIR) LAYOUT_CORNERS=slow $(PNR) -exit flow/views_abstract.tcl > $(FINAL_DIR)/logs/views_abstract.log 2>&1 \
	  || (tail -n 30 $(FINAL_DIR)/logs/views_abstract.log; exit 1)

$(VIEWS_DIR)/func_undriven.sdc: $(VIEWS_DIR)/stanwood_func.sdc
	grep -v "set_driving_cell" $< > $@

# The open extractor reads the DEF as sign-off does and gives its SPEF line for line. The
# router's own extraction read about 4% more wire capacitance.
$(VIEWS_NOMINAL_SPEF): $(FINAL_DIR)/$(FINAL_STAGE).odb flow/views_extract.tcl
	@mkdir -p $(VIEWS_DIR) $(FINAL_DIR)/logs
	LAYOUT_DIR=$(FINAL_DIR) VIEWS_NOMINAL_SPEF=$@ openroad -no_init -exit flow/views_extract.tcl > $(FINAL_DIR)/logs/views_extract.log 2>&1 \
	  || (tail -n 30 $(FINAL_DIR)/logs/views_extract.log; exit 1)

$(VIEWS_DIR)/stanwood_%.lib $(VIEWS_DIR)/stanwood_%.spef: $(FINAL_DIR)/$(FINAL_STAGE).odb $(VIEWS_NOMINAL_SPEF) $(VIEWS_DIR)/func_undriven.sdc flow/views.tcl
	LAYOUT_DIR=$(FINAL_DIR) LAYOUT_CORNERS=$* VIEWS_NOMINAL_SPEF=$(VIEWS_NOMINAL_SPEF) $(PNR) -exit flow/views.tcl > $(FINAL_DIR)/logs/views_$*.log 2>&1 \
	  || (tail -n 30 $(FINAL_DIR)/logs/views_$*.log; exit 1)

# The hand-off copy drops the pre-tree estimate of the forwarded clock's latency and propagates
# the clocks, so a timer of the routed chip needs no setting of the flow's.
$(VIEWS_DIR)/stanwood_func.sdc: $(FUNC_SDC) flow/handoff_sdc.py
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON) flow/handoff_sdc.py $< $@

$(VIEWS_DIR)/stanwood_scan.sdc: $(SCAN_SDC)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# PICTURES AND CHECKS
# The router's database is written as DEF for the picture, which the open tools draw.
$(LAYOUT_DIR)/floorplan.png: $(LAYOUT_DIR)/1_pdn.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_PICTURE_DEF=$(LAYOUT_DIR)/1_pdn.def LAYOUT_PICTURE=$@ LAYOUT_PICTURE_GRID=1 \
	  openroad -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/floorplan_picture.log 2>&1

$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/2_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_PICTURE_DEF=$(LAYOUT_DIR)/2_place.def LAYOUT_PICTURE=$@ LAYOUT_PICTURE_GRID=0 \
	  openroad -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/placed_picture.log 2>&1

$(FINAL_DIR)/layout.png: $(FINAL_DIR)/$(FINAL_STAGE).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_PICTURE_DEF=$(FINAL_DIR)/$(FINAL_STAGE).def LAYOUT_PICTURE=$@ LAYOUT_PICTURE_GRID=0 \
	  LAYOUT_PICTURE_WIDTH=800 openroad -no_init -exit flow/picture.tcl > $(FINAL_DIR)/logs/layout_picture.log 2>&1

# REPORTS ON THE ROUTED CHIP
# One session a corner. The clock report reads the hand-off SPEF of its corner, which equals
# sign-off's extraction, and also writes its figures and limits as JSON beside the table.
$(FINAL_DIR)/reports/clock_groups_%.txt: $(FINAL_DIR)/$(FINAL_STAGE).odb $(VIEWS_DIR)/stanwood_%.spef flow/clock_report.tcl
	LAYOUT_CORNERS=$* LAYOUT_REPORT_ODB=$< LAYOUT_REPORT_SPEF=$(VIEWS_DIR)/stanwood_$*.spef LAYOUT_REPORT_FILE=$@ \
	  LAYOUT_REPORT_COMMIT=$(COMMIT) $(PNR) -exit flow/clock_report.tcl > $(FINAL_DIR)/logs/clock_groups_$*.log 2>&1 || (tail -n 30 $(FINAL_DIR)/logs/clock_groups_$*.log; exit 1)
	@cat $@

$(FINAL_DIR)/reports/timing_%.txt: $(FINAL_DIR)/$(FINAL_STAGE).odb $(SCAN_SDC) flow/timing_report.tcl
	LAYOUT_CORNERS=$* LAYOUT_REPORT_ODB=$< LAYOUT_REPORT_SPEF=$(FINAL_DIR)/$(FINAL_STAGE).spef LAYOUT_REPORT_FILE=$@ \
	  $(PNR) -exit flow/timing_report.tcl > $(FINAL_DIR)/logs/timing_$*.log 2>&1 || (tail -n 30 $(FINAL_DIR)/logs/timing_$*.log; exit 1)
	@grep -h "^timing" $@

# A one-off trace of one mode at one corner: clock arrivals at TRACE_PINS and the ten worst hold
# paths, on the sign-off extraction when TRACE_SPEF names it.
TRACE_MODE   ?= func
TRACE_CORNER ?= fast
TRACE_SPEF   ?= $(FINAL_DIR)/$(FINAL_STAGE).spef
TRACE_PINS   ?=
.PHONY: timing-trace
timing-trace: $(FINAL_DIR)/$(FINAL_STAGE).odb flow/timing_trace.tcl
	LAYOUT_CORNERS=$(TRACE_CORNER) TRACE_MODE=$(TRACE_MODE) TRACE_PINS='$(TRACE_PINS)' LAYOUT_REPORT_ODB=$< \
	  LAYOUT_REPORT_SPEF=$(TRACE_SPEF) LAYOUT_REPORT_FILE=$(FINAL_DIR)/reports/trace_$(TRACE_MODE)_$(TRACE_CORNER).txt \
	  $(PNR) -exit flow/timing_trace.tcl > $(FINAL_DIR)/logs/trace_$(TRACE_MODE)_$(TRACE_CORNER).log 2>&1 \
	  || (tail -n 30 $(FINAL_DIR)/logs/trace_$(TRACE_MODE)_$(TRACE_CORNER).log; exit 1)
	@head -n 12 $(FINAL_DIR)/reports/trace_$(TRACE_MODE)_$(TRACE_CORNER).txt

# The ten worst setup paths of each mode at the slow corner and hold paths at the fast corner, on
# the hand-off SPEF, as tables for the run record.
WORST_PATH_REPORTS = $(foreach mode,func scan,$(FINAL_DIR)/reports/setup_$(mode)_slow.tsv $(FINAL_DIR)/reports/hold_$(mode)_fast.tsv)

$(FINAL_DIR)/reports/setup_%_slow.tsv: $(FINAL_DIR)/$(FINAL_STAGE).odb $(VIEWS_DIR)/stanwood_slow.spef flow/worst_paths.tcl
	LAYOUT_CORNERS=slow REPORT_MODE=$* REPORT_DELAY=max LAYOUT_REPORT_ODB=$< LAYOUT_REPORT_SPEF=$(VIEWS_DIR)/stanwood_slow.spef \
	  LAYOUT_REPORT_FILE=$@ $(PNR) -exit flow/worst_paths.tcl > $(FINAL_DIR)/logs/setup_$*_slow.log 2>&1 \
	  || (tail -n 30 $(FINAL_DIR)/logs/setup_$*_slow.log; exit 1)

$(FINAL_DIR)/reports/hold_%_fast.tsv: $(FINAL_DIR)/$(FINAL_STAGE).odb $(VIEWS_DIR)/stanwood_fast.spef flow/worst_paths.tcl
	LAYOUT_CORNERS=fast REPORT_MODE=$* REPORT_DELAY=min LAYOUT_REPORT_ODB=$< LAYOUT_REPORT_SPEF=$(VIEWS_DIR)/stanwood_fast.spef \
	  LAYOUT_REPORT_FILE=$@ $(PNR) -exit flow/worst_paths.tcl > $(FINAL_DIR)/logs/hold_$*_fast.log 2>&1 \
	  || (tail -n 30 $(FINAL_DIR)/logs/hold_$*_fast.log; exit 1)

$(FINAL_DIR)/reports/worst_paths.rst: $(WORST_PATH_REPORTS) flow/worst_paths.py
	$(PYTHON) flow/worst_paths.py $(WORST_PATH_REPORTS) > $@

# Every failing endpoint of each mode at the slow corner, by unit and class of path, of a routed
# database on its hand-off SPEF, or of a placed one on the placement's estimate (SURVEY_SPEF empty).
SURVEY_ODB   ?= $(FINAL_DIR)/$(FINAL_STAGE).odb
SURVEY_SPEF  ?= $(VIEWS_DIR)/stanwood_slow.spef
SURVEY_DIR   ?= $(BUILD)/survey
SURVEY_SLACK ?= 0
.PHONY: survey
survey: flow/survey.tcl
	@mkdir -p $(SURVEY_DIR)
	@for mode in func scan; do \
	  SURVEY_SLACK=$(SURVEY_SLACK) LAYOUT_CORNERS=slow REPORT_MODE=$$mode REPORT_DELAY=max LAYOUT_REPORT_ODB=$(SURVEY_ODB) \
	    LAYOUT_REPORT_SPEF="$(SURVEY_SPEF)" LAYOUT_REPORT_FILE=$(SURVEY_DIR)/setup_$${mode}_slow.tsv \
	    $(PNR) -exit flow/survey.tcl > $(SURVEY_DIR)/setup_$${mode}_slow.log 2>&1 || { tail -n 20 $(SURVEY_DIR)/setup_$${mode}_slow.log; exit 1; }; \
	  grep -h "^survey" $(SURVEY_DIR)/setup_$${mode}_slow.log; \
	done

# Static IR drop of the placed design, fed at the supply pads alone.
$(LAYOUT_DIR)/reports/ir_VDD.csv: $(LAYOUT_DIR)/2_place.odb flow/ir_drop.tcl
	LAYOUT_IR_ODB=$< $(PNR) -exit flow/ir_drop.tcl > $(LAYOUT_DIR)/logs/ir_drop.log 2>&1 || (tail -n 30 $(LAYOUT_DIR)/logs/ir_drop.log; exit 1)
	@grep -h "^Net\|^Percentage" $(LAYOUT_DIR)/logs/ir_drop.log

.PHONY: floorplan place cts route finish layout gds views picture check-floorplan ir-drop clock-report timing-report worst-paths clean-layout
floorplan: $(LAYOUT_DIR)/1_pdn.odb $(LAYOUT_DIR)/floorplan.png
place: $(LAYOUT_DIR)/2_place.odb $(LAYOUT_DIR)/placed.png
cts: $(LAYOUT_DIR)/3_cts.odb
route: $(LAYOUT_DIR)/4_route.odb
finish: $(LAYOUT_DIR)/5_final.odb
layout: $(FINAL_DIR)/$(FINAL_STAGE).odb $(FINAL_DIR)/stanwood.gds
gds: $(FINAL_DIR)/stanwood.gds
views: $(VIEW_FILES)
picture: $(FINAL_DIR)/layout.png
ir-drop: $(LAYOUT_DIR)/reports/ir_VDD.csv
clock-report: $(FINAL_DIR)/reports/clock_groups_slow.txt $(FINAL_DIR)/reports/clock_groups_fast.txt
timing-report: $(FINAL_DIR)/reports/timing_slow.txt $(FINAL_DIR)/reports/timing_fast.txt
worst-paths: $(FINAL_DIR)/reports/worst_paths.rst

check-floorplan: $(LAYOUT_DIR)/2_place.odb
	$(PYTHON_EXE) flow/check_floorplan.py --def $(LAYOUT_DIR)/2_place.def --settings flow/layout.mk

clean-layout:
	rm -rf $(FINAL_DIR)/*.odb $(FINAL_DIR)/*.def $(FINAL_DIR)/logs $(FINAL_DIR)/reports

# SUPPLY FEED POINTS
# Sign-off's feed points follow the pad ring, so they are written from the routed database and
# kept beside the sign-off configuration, which checks that the committed copy was rebuilt.
$(FINAL_DIR)/power_sources.toml: $(FINAL_DIR)/$(FINAL_STAGE).odb flow/power_sources.tcl
	LAYOUT_DB=$< POWER_SOURCES=$@ $(PNR) -exit flow/power_sources.tcl > $(FINAL_DIR)/logs/power_sources.log 2>&1 \
	  || (tail -n 30 $(FINAL_DIR)/logs/power_sources.log; exit 1)

.PHONY: power-sources
power-sources: $(FINAL_DIR)/power_sources.toml
