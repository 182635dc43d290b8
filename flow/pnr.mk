# ----------------------------------------------------------------------------
# pnr.mk  Floorplan, placement and scan stages of ncf
# ----------------------------------------------------------------------------

PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OPENROAD ?= openroad

# ============================================================================
# Files
# ============================================================================

# Make names stages as the Makefile does (BUILD/...), scripts get full paths.
export PNR_RESULTS      ?= $(abspath $(BUILD))
export PNR_REPORTS      ?= $(PNR_RESULTS)/reports
export PNR_NETLIST      ?= $(abspath $(BUILD)/1_synth.v)
export PNR_SDC          ?= $(abspath $(BUILD)/1_synth.sdc)
export PNR_PLATFORM_DIR ?= $(PNR_ROOT)/build/platform/asap7_m7

PNR_LIB_DIR = $(PNR_PLATFORM_DIR)/lib/NLDM
PNR_VT      = LVT RVT SLVT

export PNR_TECH_LEF   = $(PNR_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export PNR_LEFS       = $(foreach vt,L R SL,$(PNR_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                        $(PNR_PLATFORM_DIR)/lef/fakeram7_256x32.lef
export PNR_LIBS       = $(foreach vt,$(PNR_VT),$(foreach group,AO INVBUF OA SEQ SIMPLE, \
                          $(wildcard $(PNR_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                        $(PNR_LIB_DIR)/fakeram7_256x32.lib
export PNR_RC_TCL     = $(PNR_PLATFORM_DIR)/setRC.tcl
export PNR_TRACKS_TCL = $(PNR_PLATFORM_DIR)/openRoad/make_tracks.tcl

# ============================================================================
# Settings by stage
# ============================================================================

export PNR_THREADS            = 4

# Floorplan
# Fixed from the synthesis of release 1.3: 9,139.0 um2 of cells and 2,809 um2
# of SRAMs over a core at 50% need a die 78.4 um high, rounded up to 79. The
# 316 um by 79 um die starts at 49.1% (specification, section 8.1). "auto"
# sizes it from the netlist in the same way.
export PNR_DIE_HEIGHT        ?= 79
export PNR_CORE_MARGIN       ?= 0.54
export PNR_UTILIZATION       ?= 0.50
export PNR_SITE               = asap7sc7p5t
export PNR_SRAM_MASTER        = fakeram7_256x32
export PNR_SRAM_CHANNEL      ?= 8
export PNR_SRAM_HALO         ?= 1
export PNR_TAP_CELL           = TAPCELL_ASAP7_75t_L
export PNR_TAP_DISTANCE      ?= 25
export PNR_MIN_ROUTING_LAYER  = M2
export PNR_MIN_CLOCK_LAYER    = M4
export PNR_MAX_ROUTING_LAYER ?= M7
export PNR_PIN_LAYER_NS       = M5
export PNR_PIN_LAYER_WEST     = M4
export PNR_PIN_LENGTH         = 0.192
export PNR_NORTH_PIN_SPAN    ?= 120
export PNR_SUPPLY_PIN_LENGTH  = 1.0
export PNR_TIE_SEPARATION     = 0

# Placement
export PNR_DONT_USE          = *x1p*_ASAP7* *xp*_ASAP7*
export PNR_PLACE_DENSITY     ?= 0.60
export PNR_SETUP_MARGIN      ?= 0
export PNR_SLVT_MAX           = 0.32
export PNR_PORT_BUFFER       ?= BUFx2_ASAP7_75t_R

# Slew and capacitance margins of the placement repair, in percent. In run
# release-1 the placement repair made a 93-load net of a slice, driven by a
# BUFx10, that met the 320 ps limit on its estimate and reached 353 ps at SS
# and 389 ps at FF on the extracted routing.
export PNR_SLEW_MARGIN       ?= 25
export PNR_CAP_MARGIN        ?= 25

# Fanout limit of the repairs. In run release-7 a net of slice 7 with 116
# loads on one BUFx10 met the slew limit on both estimates and reached
# 0.48 ns at SS on its routed wire, whose resistance the estimates miss.
export PNR_MAX_FANOUT        ?= 40

# ============================================================================
# Stages
# ============================================================================

# Stamps follow the Makefile's content scheme (BUILD/STAGE.inputs.sha).
PNR_FLOW = $(PNR_ROOT)/flow
PNR_RUN  = NCF_SCAN_EN_FREE=1 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads $(PNR_THREADS)

STAGE_INPUTS       = $(PNR_SDC) $(PNR_LIBS) $(PNR_RC_TCL) $(PNR_FLOW)/stage_checks.tcl

floorplan_INPUTS   = $(PNR_NETLIST) $(PNR_SDC) $(PNR_TECH_LEF) $(PNR_LEFS) $(PNR_LIBS) $(PNR_TRACKS_TCL) \
                     $(PNR_FLOW)/floorplan.tcl $(PNR_FLOW)/scan_replace.tcl $(PNR_FLOW)/pdn.tcl
floorplan_SETTINGS = $(PNR_DIE_HEIGHT) $(PNR_CORE_MARGIN) $(PNR_UTILIZATION) $(PNR_SITE) $(PNR_SRAM_MASTER) \
                     $(PNR_SRAM_CHANNEL) $(PNR_SRAM_HALO) $(PNR_TAP_CELL) $(PNR_TAP_DISTANCE) \
                     $(PNR_MIN_ROUTING_LAYER) $(PNR_MIN_CLOCK_LAYER) $(PNR_MAX_ROUTING_LAYER) \
                     $(PNR_PIN_LAYER_NS) $(PNR_PIN_LAYER_WEST) $(PNR_PIN_LENGTH) $(PNR_NORTH_PIN_SPAN) \
                     $(PNR_SUPPLY_PIN_LENGTH) $(PNR_TIE_SEPARATION)
spares_INPUTS      = $(BUILD)/2_floorplan.odb $(STAGE_INPUTS) $(PNR_FLOW)/spares.tcl
spares_SETTINGS    = $(PNR_NORTH_PIN_SPAN)
place_INPUTS       = $(BUILD)/2_spares.odb $(STAGE_INPUTS) $(PNR_FLOW)/place.tcl
place_SETTINGS     = $(PNR_PLACE_DENSITY) $(PNR_DONT_USE)
scan_INPUTS        = $(BUILD)/3_place.odb $(STAGE_INPUTS) $(PNR_FLOW)/scan_stitch.tcl
scan_SETTINGS      = $(PNR_DONT_USE)
dpl_INPUTS         = $(BUILD)/3_scan.odb $(STAGE_INPUTS) $(PNR_FLOW)/detail_place.tcl
dpl_SETTINGS       = $(PNR_DONT_USE) $(PNR_SETUP_MARGIN) $(PNR_SLVT_MAX) $(PNR_PORT_BUFFER) \
                     $(PNR_SLEW_MARGIN) $(PNR_CAP_MARGIN) $(PNR_MAX_FANOUT)

# run_stage SCRIPT LOG
define run_stage
	@mkdir -p $(PNR_REPORTS) $(PNR_RESULTS)/logs
	$(PNR_RUN) $(PNR_FLOW)/$(1) > $(PNR_RESULTS)/logs/$(2).log 2>&1 \
	  || { tail -40 $(PNR_RESULTS)/logs/$(2).log; exit 1; }
endef

.PHONY: floorplan spares place scan dpl check-floorplan check-floorplan-bad

floorplan: $(BUILD)/2_floorplan.odb
spares:    $(BUILD)/2_spares.odb
place:     $(BUILD)/3_place.odb
scan:      $(BUILD)/3_scan.odb
dpl:       $(BUILD)/3_dpl.odb

$(BUILD)/floorplan.inputs.sha: $(BUILD)/1_synth.v
$(BUILD)/spares.inputs.sha:    $(BUILD)/2_floorplan.odb
$(BUILD)/place.inputs.sha:     $(BUILD)/2_spares.odb
$(BUILD)/scan.inputs.sha:      $(BUILD)/3_place.odb
$(BUILD)/dpl.inputs.sha:       $(BUILD)/3_scan.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.inputs.sha
	$(call run_stage,floorplan.tcl,2_floorplan)
$(BUILD)/2_spares.odb: $(BUILD)/spares.inputs.sha
	$(call run_stage,spares.tcl,2_spares)
$(BUILD)/3_place.odb: $(BUILD)/place.inputs.sha
	$(call run_stage,place.tcl,3_place)
$(BUILD)/3_scan.odb: $(BUILD)/scan.inputs.sha
	$(call run_stage,scan_stitch.tcl,3_scan)
$(BUILD)/3_dpl.odb: $(BUILD)/dpl.inputs.sha
	$(call run_stage,detail_place.tcl,3_dpl)

# ============================================================================
# Floorplan check
# ============================================================================

PNR_CHECK_DB ?= $(BUILD)/3_scan.odb
PNR_CHECK    = $(OPENROAD) -no_init -exit $(PNR_ROOT)/scripts/check_floorplan.tcl
PNR_BAD      = $(PNR_RESULTS)/checks

check-floorplan: $(PNR_CHECK_DB)
	FLOORPLAN_DB=$(PNR_CHECK_DB) $(PNR_CHECK)

# Passes only when the check rejects a turned SRAM, an M8 layer setting and
# a broken spare group
check-floorplan-bad: $(PNR_CHECK_DB)
	@mkdir -p $(PNR_BAD)
	FLOORPLAN_DB=$(PNR_CHECK_DB) FLOORPLAN_BAD_DB=$(PNR_BAD)/turned_sram.odb \
	  $(OPENROAD) -no_init -exit $(PNR_ROOT)/tests/cases/floorplan_turned_sram.tcl > $(PNR_BAD)/turned_sram_make.log 2>&1
	! FLOORPLAN_DB=$(PNR_BAD)/turned_sram.odb $(PNR_CHECK) > $(PNR_BAD)/turned_sram.log 2>&1
	grep "u_sram_b0_1.*facing no channel" $(PNR_BAD)/turned_sram.log
	! FLOORPLAN_DB=$(PNR_CHECK_DB) PNR_MAX_ROUTING_LAYER=M8 $(PNR_CHECK) > $(PNR_BAD)/layer_m8.log 2>&1
	grep "PNR_MAX_ROUTING_LAYER = M8" $(PNR_BAD)/layer_m8.log
	FLOORPLAN_DB=$(PNR_CHECK_DB) FLOORPLAN_BAD_DB=$(PNR_BAD)/spare_moved.odb \
	  $(OPENROAD) -no_init -exit $(PNR_ROOT)/tests/cases/floorplan_spare_moved.tcl > $(PNR_BAD)/spare_moved_make.log 2>&1
	! FLOORPLAN_DB=$(PNR_BAD)/spare_moved.odb $(PNR_CHECK) > $(PNR_BAD)/spare_moved.log 2>&1
	grep "Spare spare_00_nand2_0 lies in an SRAM buffer" $(PNR_BAD)/spare_moved.log
	grep "Spare input spare_00_nand2_1/A is not on a spare tie cell" $(PNR_BAD)/spare_moved.log
	grep "Spare output spare_00_nand2_2/Y is loaded" $(PNR_BAD)/spare_moved.log

# ============================================================================
# Unit picture
# ============================================================================

# Cells of each unit against the floorplan regions, measured and drawn
UNITS_DB      ?= $(BUILD)/3_dpl.odb
UNITS_BOXES    = $(PNR_REPORTS)/units_boxes.txt
UNITS_PICTURE ?= runs/units.png
UNITS_TITLE   ?= $(notdir $(UNITS_DB))
UNITS_PY      ?= $(or $(PYTHON_EXE),python3)

.PHONY: unit-picture

# The database is read as built, never rebuilt for the picture
unit-picture:
	@mkdir -p $(PNR_REPORTS)
	UNIT_DB=$(UNITS_DB) UNIT_BOXES=$(UNITS_BOXES) \
	  $(OPENROAD) -no_init -exit -threads 1 $(PNR_ROOT)/scripts/unit_boxes.tcl > $(PNR_REPORTS)/units.rpt 2>&1 \
	  || { tail -20 $(PNR_REPORTS)/units.rpt; exit 1; }
	grep -E '^(REGION|UNIT|SLICE|SPARE) ' $(PNR_REPORTS)/units.rpt
	$(UNITS_PY) $(PNR_ROOT)/scripts/unit_picture.py $(UNITS_BOXES) $(UNITS_PICTURE) --title "$(UNITS_TITLE)"

# ============================================================================
# Area by unit
# ============================================================================

# Cells and area of each unit by kind at synthesis, and what the flow added
# by the final database
AREA_NETLIST ?= $(BUILD)/1_synth.v
AREA_DB      ?= $(BUILD)/7_final.odb
AREA_LIST     = $(PNR_REPORTS)/instances_$(basename $(notdir $(AREA_DB))).txt
AREA_PY       = $(PYTHON) $(PNR_ROOT)/scripts/unit_area.py $(AREA_NETLIST) --lib $(PNR_PLATFORM_DIR)/lib/NLDM

.PHONY: unit-area flow-area unit-slack

unit-area: $(AREA_NETLIST)
	$(AREA_PY)

flow-area: $(AREA_NETLIST)
	@mkdir -p $(PNR_REPORTS)
	LIST_DB=$(AREA_DB) LIST_OUT=$(AREA_LIST) $(OPENROAD) -no_init -exit -threads 1 $(PNR_ROOT)/scripts/instance_list.tcl
	$(AREA_PY) --added $(AREA_LIST)

# Worst setup slack of each unit at SS on a placed database
UNIT_SLACK_DB ?= $(BUILD)/3_dpl.odb

unit-slack:
	@mkdir -p $(PNR_REPORTS)
	UNIT_SLACK_DB=$(UNIT_SLACK_DB) PYTHON=$(PYTHON) $(OPENROAD) -no_init -exit $(PNR_ROOT)/scripts/unit_slack.tcl \
	  > $(PNR_REPORTS)/unit_slack.rpt 2>&1 || { tail -20 $(PNR_REPORTS)/unit_slack.rpt; exit 1; }
	grep '^UNIT SLACK' $(PNR_REPORTS)/unit_slack.rpt
