# ----------------------------------------------------------------------------
# backend.mk  Clock trees, routing, GDS and hand-off views of ncf
# ----------------------------------------------------------------------------

# ============================================================================
# Corners
# ============================================================================

# lib_set CORNER: every threshold's cells at one corner
lib_set = $(foreach vt,$(PNR_VT),$(addprefix $(PNR_LIB_DIR)/asap7sc7p5t_, \
            AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
            OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
            SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))

# The SRAM has a typical view only, which serves every corner. Two corners
# in one session need two libraries of distinct names.
BACKEND_WORK      = $(PNR_RESULTS)/backend
BACKEND_SRAM_LIB  = $(PNR_LIB_DIR)/$(PNR_SRAM_MASTER).lib
BACKEND_SRAM_FAST = $(BACKEND_WORK)/$(PNR_SRAM_MASTER)_fast.lib

# Make names each file of the build as the Makefile and pnr.mk do
# (BUILD/...), so that a stage's database has one name and a partial make
# finds the stage that builds it. The scripts get the full paths.
build_name = $(patsubst $(PNR_RESULTS)/%,$(BUILD)/%,$(1))

export BACKEND_LIBS_SLOW    = $(call lib_set,SS) $(BACKEND_SRAM_LIB)
export BACKEND_LIBS_TYPICAL = $(call lib_set,TT) $(BACKEND_SRAM_LIB)
export BACKEND_LIBS_FAST    = $(call lib_set,FF) $(BACKEND_SRAM_FAST)

# OpenSTA passes no rising clock edge through an ICG whose SE is held at 1
# while the library's CLK to GCLK fall arc carries a condition. In shift mode
# the registers behind every clock gate would go untimed, so the hold ECO
# reads copies of the sequential libraries without that condition, as
# sign-off does.
ECO_SEQ_FAST  = $(foreach vt,$(PNR_VT),$(BACKEND_WORK)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
ECO_LIBS_FAST = $(patsubst $(PNR_LIB_DIR)/asap7sc7p5t_SEQ_%,$(BACKEND_WORK)/asap7sc7p5t_SEQ_%,$(BACKEND_LIBS_FAST))

# ============================================================================
# Settings by stage
# ============================================================================

export BACKEND_THREADS = 12

# Routing layers. Signals may use the M7 tracks between the grid's straps,
# about 40% of the layer. Clocks stay on M4 to M6.
export BACKEND_SIGNAL_LAYERS ?= M2-M7
export BACKEND_CLOCK_LAYERS  ?= M4-M6

# Clock tree and repair
export BACKEND_HOLD_MARGIN ?= 15
export BACKEND_SRAM_GATE    = ICGx4_ASAP7_75t_L

# Port registers more than this many ps early against the mean register
# arrival at SS get delay buffers on their clock pins, against sign-off's
# 30 ps (specification, section 9)
export BACKEND_PORT_EARLY  ?= 15
export BACKEND_PORT_DELAY   = BUFx2_ASAP7_75t_L

# Slew and capacitance margins of the route stage's repair, in percent. The
# repair sees global-route parasitics, and the detailed route adds wire to
# long nets, so the margin of the placement repair is kept here too.
export BACKEND_SLEW_MARGIN ?= 25
export BACKEND_CAP_MARGIN  ?= 25

# ECO on the routed database: a delay buffer before every endpoint whose hold
# slack at FF with extracted parasitics is at most this figure, in ps, in
# either mode. The margin is the 6 ps that the block keeps for the chip
# (specification, section 12.8). At 20 ps, 4,625 endpoints of run release-4
# would have had buffers, since the route stage repairs hold to 15 ps.
export ECO_HOLD_MARGIN ?= 6
export ECO_HOLD_CELL   ?= BUFx2_ASAP7_75t_R

# Least delay of one ECO buffer at FF, in ps. A BUFx2_ASAP7_75t_R with its
# short net added 12.4 to 12.7 ps at FF in run cts-3, and the neighbours'
# wires can shorten it, so 10 ps is taken.
export ECO_HOLD_DELAY  ?= 10
ECO_MODES               = func shift
export ECO_LISTS        = $(foreach mode,$(ECO_MODES),$(BACKEND_WORK)/eco_hold_$(mode).txt)
export ECO_SPEF         = $(BACKEND_WORK)/6_final.spef
export ECO_ACCESS_PINS  = $(BACKEND_WORK)/eco_access_pins.txt
ECO_TRIES               = 4

# A register clock pin over this slew at TT, in ps, gets a clock buffer
# with the net's other pins over it. Sign-off's limit is 60 ps. The net's
# near pins also read high, from the far load, and fall once it is split
# off: in run release-12 six registers beside the leaf buffer read 50.3 to
# 51.9 ps behind four spare flip-flops at 64.1 to 81.5 ps, so the margin
# lies between the two.
export ECO_CLOCK_SLEW   ?= 55
export ECO_CLOCK_CELL   ?= BUFx4f_ASAP7_75t_L
export ECO_CLOCK_LIST    = $(BACKEND_WORK)/eco_clock.txt

# The ECO re-timed after its route: 12 sessions, six at a time with two
# threads each
ECO_RETIME          = $(BACKEND_WORK)/retime
ECO_RETIME_REPORT   = $(PNR_REPORTS)/7_eco_retime.rpt
ECO_RETIME_JOBS     = 6
ECO_RETIME_THREADS  = 2

# Global route
export BACKEND_LAYER_ADJUSTMENT  ?= 0.25
export BACKEND_ROUTE_SETUP_LIMIT ?= 50

# Setup margin of the repair at global route, in ps. In run release-3 the
# repair reached +0.3 ps with no margin, and the legalization and incremental
# global route after the hold buffers left four endpoints at -4.3 ps.
export BACKEND_ROUTE_SETUP_MARGIN ?= 10

# Fill in every threshold, since the filler matches each gap's neighbours
export BACKEND_FILL_CELLS = $(foreach vt,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 \
                              FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))

# Views
export BACKEND_VIEWS     = $(PNR_RESULTS)/views
export BACKEND_VIEW_SDC  = $(BACKEND_WORK)/ncf_views.sdc
export BACKEND_VIEW_SPEF = $(BACKEND_VIEWS)/ncf.spef
export BACKEND_RCX_RULES = $(PNR_PLATFORM_DIR)/rcx_patterns.rules
BACKEND_CORNERS          = slow typical fast
BACKEND_VIEW_MODES       = func shift
BACKEND_VIEW_FILES       = $(DESIGN).gds $(DESIGN).lef $(foreach corner,$(BACKEND_CORNERS),$(DESIGN)_$(corner).lib) \
                           $(DESIGN).v $(DESIGN)_pg.v $(DESIGN).spef \
                           $(foreach mode,$(BACKEND_VIEW_MODES),$(DESIGN)_$(mode).sdc)

# GDS
BACKEND_LYT = $(PNR_RESULTS)/klayout.lyt
BACKEND_GDS = $(foreach vt,L R SL,$(PNR_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT    ?= klayout

# ============================================================================
# Stages
# ============================================================================

BACKEND_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads $(BACKEND_THREADS)

BACKEND_INPUTS = $(PNR_SDC) $(BACKEND_LIBS_SLOW) $(BACKEND_LIBS_FAST) $(PNR_RC_TCL) \
                 $(PNR_FLOW)/stage_checks.tcl $(PNR_FLOW)/corners.tcl

cts_INPUTS      = $(BUILD)/3_dpl.odb $(BACKEND_INPUTS) $(PNR_FLOW)/cts.tcl $(PNR_FLOW)/mirror.tcl
cts_SETTINGS    = $(PNR_DONT_USE) $(PNR_SETUP_MARGIN) $(PNR_SLVT_MAX) $(BACKEND_SIGNAL_LAYERS) \
                  $(BACKEND_CLOCK_LAYERS) $(BACKEND_HOLD_MARGIN) $(BACKEND_SRAM_GATE) \
                  $(BACKEND_PORT_EARLY) $(BACKEND_PORT_DELAY)
route_INPUTS    = $(BUILD)/4_cts.odb $(BACKEND_INPUTS) $(PNR_FLOW)/route.tcl
route_SETTINGS  = $(PNR_DONT_USE) $(BACKEND_SIGNAL_LAYERS) $(BACKEND_CLOCK_LAYERS) \
                  $(BACKEND_HOLD_MARGIN) $(BACKEND_LAYER_ADJUSTMENT) $(BACKEND_ROUTE_SETUP_LIMIT) $(BACKEND_ROUTE_SETUP_MARGIN) \
                  $(BACKEND_SLEW_MARGIN) $(BACKEND_CAP_MARGIN) $(PNR_MAX_FANOUT)
finish_INPUTS   = $(BUILD)/5_route.odb $(BACKEND_INPUTS) $(PNR_FLOW)/finish.tcl $(BACKEND_GDS)
finish_SETTINGS = $(BACKEND_FILL_CELLS)
EXTRACT_INPUTS  = $(PNR_FLOW)/extract.tcl $(BACKEND_RCX_RULES) $(PNR_RC_TCL)
extract6_INPUTS = $(BUILD)/6_final.odb $(EXTRACT_INPUTS)
extract7_INPUTS = $(BUILD)/7_final.odb $(EXTRACT_INPUTS)
eco_hold_INPUTS = $(BUILD)/6_final.odb $(call build_name,$(ECO_SPEF)) $(BACKEND_INPUTS) $(PNR_FLOW)/eco_hold.tcl \
                  $(call build_name,$(ECO_SEQ_FAST)) $(foreach mode,$(ECO_MODES),constraints/ncf_$(mode).sdc)
eco_hold_SETTINGS = $(ECO_HOLD_MARGIN)
eco_clock_INPUTS = $(BUILD)/6_final.odb $(call build_name,$(ECO_SPEF)) $(BACKEND_INPUTS) $(BACKEND_LIBS_TYPICAL) \
                   $(PNR_FLOW)/eco_clock.tcl constraints/ncf_func.sdc
eco_clock_SETTINGS = $(ECO_CLOCK_SLEW)
eco_INPUTS      = $(BUILD)/6_final.odb $(BACKEND_INPUTS) $(PNR_FLOW)/eco.tcl $(PNR_FLOW)/reroute.tcl \
                  $(call build_name,$(ECO_LISTS) $(ECO_CLOCK_LIST))
eco_SETTINGS    = $(BACKEND_FILL_CELLS) $(ECO_HOLD_CELL) $(ECO_HOLD_MARGIN) $(ECO_HOLD_DELAY) $(ECO_TRIES) $(ECO_CLOCK_CELL)
eco_retime_INPUTS   = $(BUILD)/6_final.odb $(BUILD)/7_final.odb $(call build_name,$(ECO_SPEF) $(BACKEND_VIEW_SPEF) $(ECO_LISTS)) \
                      $(BACKEND_INPUTS) $(PNR_FLOW)/eco_retime.tcl $(PNR_FLOW)/eco_retime_check.tcl \
                      $(call build_name,$(ECO_SEQ_FAST) $(BACKEND_SRAM_FAST)) $(foreach mode,$(ECO_MODES),constraints/ncf_$(mode).sdc)
eco_retime_SETTINGS = $(BACKEND_CORNERS) $(ECO_MODES) $(ECO_HOLD_MARGIN) $(BACKEND_ROUTE_SETUP_MARGIN) $(ECO_RETIME_JOBS) $(ECO_RETIME_THREADS)
views_INPUTS    = $(BUILD)/7_final.odb $(BUILD)/7_final.gds $(call build_name,$(BACKEND_VIEW_SPEF)) $(BACKEND_INPUTS) \
                  $(BACKEND_LIBS_TYPICAL) $(PNR_FLOW)/views.tcl \
                  constraints/ncf_func.sdc constraints/ncf_shift.sdc scripts/check_views.sh
views_SETTINGS  = $(BACKEND_CORNERS) $(BACKEND_VIEW_MODES) $(BACKEND_VIEW_FILES)

# backend_stage SCRIPT LOG
define backend_stage
	@mkdir -p $(PNR_REPORTS) $(PNR_RESULTS)/logs
	NCF_SCAN_EN_FREE=1 $(BACKEND_RUN) $(PNR_FLOW)/$(1) > $(PNR_RESULTS)/logs/$(2).log 2>&1 \
	  || { tail -40 $(PNR_RESULTS)/logs/$(2).log; exit 1; }
endef

.PHONY: cts route finish eco views

cts:    $(BUILD)/4_cts.odb
route:  $(BUILD)/5_route.odb
finish: $(BUILD)/6_final.gds
eco:    $(BUILD)/7_final.gds $(call build_name,$(ECO_RETIME_REPORT))
views:  $(call build_name,$(BACKEND_VIEWS))/views.done

$(BUILD)/cts.inputs.sha:      $(BUILD)/3_dpl.odb $(call build_name,$(BACKEND_SRAM_FAST))
$(BUILD)/route.inputs.sha:    $(BUILD)/4_cts.odb $(call build_name,$(BACKEND_SRAM_FAST))
$(BUILD)/finish.inputs.sha:   $(BUILD)/5_route.odb $(call build_name,$(BACKEND_SRAM_FAST))
$(BUILD)/extract6.inputs.sha: $(BUILD)/6_final.odb
$(BUILD)/extract7.inputs.sha: $(BUILD)/7_final.odb
$(BUILD)/eco_hold.inputs.sha: $(call build_name,$(ECO_SPEF) $(BACKEND_SRAM_FAST) $(ECO_SEQ_FAST))
$(BUILD)/eco_clock.inputs.sha: $(call build_name,$(ECO_SPEF))
$(BUILD)/eco.inputs.sha:      $(call build_name,$(ECO_LISTS) $(ECO_CLOCK_LIST) $(BACKEND_SRAM_FAST))
$(BUILD)/eco_retime.inputs.sha: $(BUILD)/7_final.odb $(call build_name,$(ECO_SPEF) $(BACKEND_VIEW_SPEF) $(ECO_LISTS) $(ECO_SEQ_FAST) $(BACKEND_SRAM_FAST))
$(BUILD)/views.inputs.sha:    $(BUILD)/7_final.gds $(call build_name,$(BACKEND_VIEW_SPEF) $(BACKEND_SRAM_FAST))

# Files made from sources by a quick recipe keep their date while their
# content stays, since a checkout gives the sources new dates
define keep_same
	if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

$(call build_name,$(BACKEND_SRAM_FAST)): $(BACKEND_SRAM_LIB)
	@mkdir -p $(BACKEND_WORK)
	sed 's/^library *( *$(PNR_SRAM_MASTER) *)/library ($(PNR_SRAM_MASTER)_fast)/' $< > $@.new
	grep -q '^library ($(PNR_SRAM_MASTER)_fast)' $@.new
	$(call keep_same,$@)

# Every ICG of the library loses exactly that one condition
$(call build_name,$(BACKEND_WORK))/asap7sc7p5t_SEQ_%_FF_nldm_220123.lib: $(PNR_LIB_DIR)/asap7sc7p5t_SEQ_%_FF_nldm_220123.lib
	@mkdir -p $(BACKEND_WORK)
	sed '/timing_type : combinational_fall;/{n;/^ *when : "(ENA) + (!ENA \* SE)";$$/d}' $< > $@.new
	test $$(grep -c '^ *cell (ICG' $<) -gt 0
	test $$(( $$(wc -l < $<) - $$(wc -l < $@.new) )) -eq $$(grep -c '^ *cell (ICG' $<) || { rm -f $@.new; exit 1; }
	$(call keep_same,$@)

$(BUILD)/4_cts.odb: $(BUILD)/cts.inputs.sha
	$(call backend_stage,cts.tcl,4_cts)
	$(call backend_stage,mirror.tcl,4_cts_mirror)
$(BUILD)/5_route.odb: $(BUILD)/route.inputs.sha
	$(call backend_stage,route.tcl,5_route)
$(BUILD)/6_final.odb: $(BUILD)/finish.inputs.sha
	$(call backend_stage,finish.tcl,6_final)
# ============================================================================
# Extraction and ECO
# ============================================================================

# extract DATABASE SPEF: parasitics as sign-off extracts them
define extract
	@mkdir -p $(dir $(2)) $(PNR_RESULTS)/logs
	EXTRACT_DB=$(PNR_RESULTS)/$(1).odb EXTRACT_SPEF=$(2) \
	  $(BACKEND_RUN) $(PNR_FLOW)/extract.tcl > $(PNR_RESULTS)/logs/$(1)_extract.log 2>&1 \
	  || { tail -20 $(PNR_RESULTS)/logs/$(1)_extract.log; rm -f $(2); exit 1; }
endef

$(call build_name,$(ECO_SPEF)): $(BUILD)/extract6.inputs.sha
	$(call extract,6_final,$(ECO_SPEF))
$(call build_name,$(BACKEND_VIEW_SPEF)): $(BUILD)/extract7.inputs.sha
	$(call extract,7_final,$(BACKEND_VIEW_SPEF))

# One session a mode, each with the mode's own constraints
eco_mode = $(patsubst eco_hold_%.txt,%,$(notdir $@))
$(call build_name,$(ECO_LISTS)): $(BUILD)/eco_hold.inputs.sha
	@mkdir -p $(BACKEND_WORK) $(PNR_RESULTS)/logs
	ECO_MODE=$(eco_mode) ECO_SDC=constraints/ncf_$(eco_mode).sdc ECO_LIST=$(abspath $@) BACKEND_LIBS_FAST="$(ECO_LIBS_FAST)" \
	  $(BACKEND_RUN) $(PNR_FLOW)/eco_hold.tcl > $(PNR_RESULTS)/logs/7_eco_hold_$(eco_mode).log 2>&1 \
	  || { tail -40 $(PNR_RESULTS)/logs/7_eco_hold_$(eco_mode).log; rm -f $@; exit 1; }

# Clock pins over the slew margin, in func mode at TT
$(call build_name,$(ECO_CLOCK_LIST)): $(BUILD)/eco_clock.inputs.sha
	@mkdir -p $(BACKEND_WORK) $(PNR_RESULTS)/logs
	ECO_SDC=constraints/ncf_func.sdc \
	  $(BACKEND_RUN) $(PNR_FLOW)/eco_clock.tcl > $(PNR_RESULTS)/logs/7_eco_clock.log 2>&1 \
	  || { tail -40 $(PNR_RESULTS)/logs/7_eco_clock.log; rm -f $@; exit 1; }
	grep -h '^ECO' $(PNR_RESULTS)/logs/7_eco_clock.log

# The ECO's incremental route stopped on pins without an access point
# (DRT-1231) on cells that it did not touch (runs cts-3, release-4 and
# release-5), at wires that the route stage left split on the pins' M2
# shapes (run eco-6). The ECO now routes those nets again before its first
# try.
# Should it still stop, the pin is listed, its cell's nets lose their wires
# in the next try, and the router reaches it afresh. After the last try the
# routed database passes through unchanged, and sign-off judges it.
$(BUILD)/7_final.odb: $(BUILD)/eco.inputs.sha
	@mkdir -p $(PNR_REPORTS) $(PNR_RESULTS)/logs
	rm -f $(ECO_ACCESS_PINS) $(PNR_RESULTS)/logs/7_final_failed_*.log
	for try in $$(seq $(ECO_TRIES)); do \
	  if ECO_APPLY=1 NCF_SCAN_EN_FREE=1 $(BACKEND_RUN) $(PNR_FLOW)/eco.tcl > $(PNR_RESULTS)/logs/7_final.log 2>&1; then \
	    grep -h '^ECO:' $(PNR_RESULTS)/logs/7_final.log | tail -4; \
	    exit 0; \
	  fi; \
	  failed=$(PNR_RESULTS)/logs/7_final_failed_$$try.log; \
	  mv $(PNR_RESULTS)/logs/7_final.log $$failed; \
	  grep -h 'ERROR' $$failed | head -3; \
	  grep -h '^ECO stop' $$failed; \
	  grep -q 'ERROR DRT-1231' $$failed || { tail -40 $$failed; exit 1; }; \
	  sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$failed >> $(ECO_ACCESS_PINS); \
	  echo "ECO try $$try stopped on DRT-1231"; \
	done; \
	echo "ECO route failed $(ECO_TRIES) times, the routed database passes through unchanged"; \
	ECO_APPLY=0 NCF_SCAN_EN_FREE=1 $(BACKEND_RUN) $(PNR_FLOW)/eco.tcl > $(PNR_RESULTS)/logs/7_final.log 2>&1 \
	  || { tail -40 $(PNR_RESULTS)/logs/7_final.log; exit 1; }

# ============================================================================
# ECO re-timed
# ============================================================================

# eco_retime BEFORE_DB BEFORE_SPEF AFTER_DB AFTER_SPEF FOLDER REPORT LISTS:
# every endpoint's setup and hold slack on both databases, one session for
# each corner, mode and database, then the comparison
define eco_retime
	@mkdir -p $(5) $(dir $(6))
	rm -f $(5)/*.txt $(5)/*.log $(6)
	for corner in $(BACKEND_CORNERS); do for mode in $(ECO_MODES); do \
	  echo "$$corner $$mode before $(1) $(2)"; echo "$$corner $$mode after $(3) $(4)"; \
	done; done | xargs -P $(ECO_RETIME_JOBS) -L 1 sh -c \
	  'RETIME_CORNER=$$0 RETIME_MODE=$$1 RETIME_DB=$$3 RETIME_SPEF=$$4 RETIME_SDC=constraints/ncf_$$1.sdc \
	   RETIME_OUT=$(5)/$${0}_$${1}_$$2.txt BACKEND_LIBS_FAST="$(ECO_LIBS_FAST)" BACKEND_THREADS=$(ECO_RETIME_THREADS) \
	   QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads $(ECO_RETIME_THREADS) $(PNR_FLOW)/eco_retime.tcl \
	     > $(5)/$${0}_$${1}_$$2.log 2>&1 || { tail -20 $(5)/$${0}_$${1}_$$2.log; exit 255; }'
	tclsh $(PNR_FLOW)/eco_retime_check.tcl $(5) $(ECO_HOLD_MARGIN) $(BACKEND_ROUTE_SETUP_MARGIN) $(6) $(7)
endef

# Every endpoint whose slack the ECO moved, at every corner in both modes.
# The stage fails on a negative slack, on a buffered endpoint that lost hold
# slack, and on any endpoint that the ECO took below its hold margin or
# below the route stage's setup margin.
$(call build_name,$(ECO_RETIME_REPORT)): $(BUILD)/eco_retime.inputs.sha
	$(call eco_retime,$(PNR_RESULTS)/6_final.odb,$(ECO_SPEF),$(PNR_RESULTS)/7_final.odb,$(BACKEND_VIEW_SPEF),$(ECO_RETIME),$(ECO_RETIME_REPORT),$(ECO_LISTS))

# Bad input: the ECO run again on a copy with eleven buffers forced before
# the endpoint of least setup slack at SS in func mode, which the re-timing
# must refuse
ECO_BAD = $(abspath $(BUILD))/eco_retime_bad

.PHONY: check-eco-retime-bad
check-eco-retime-bad: $(call build_name,$(ECO_RETIME_REPORT))
	rm -rf $(ECO_BAD)
	mkdir -p $(ECO_BAD)/reports $(ECO_BAD)/logs
	cp $(PNR_RESULTS)/6_final.odb $(ECO_BAD)/
	cp $(ECO_LISTS) $(ECO_BAD)/
	pin=$$(grep -v '^#' $(ECO_RETIME)/slow_func_before.txt | grep -v ' none ' | grep '/D ' | sort -g -k2 | head -1 | cut -d' ' -f1); \
	  test -n "$$pin" && echo "$$pin -100.0" >> $(ECO_BAD)/eco_hold_func.txt && echo "ECO bad input: 11 buffers before $$pin"
	PNR_RESULTS=$(ECO_BAD) PNR_REPORTS=$(ECO_BAD)/reports ECO_LISTS="$(addprefix $(ECO_BAD)/,$(notdir $(ECO_LISTS)))" \
	  ECO_ACCESS_PINS=$(ECO_BAD)/access_pins.txt ECO_APPLY=1 NCF_SCAN_EN_FREE=1 \
	  $(BACKEND_RUN) $(PNR_FLOW)/eco.tcl > $(ECO_BAD)/logs/7_final.log 2>&1 || { tail -20 $(ECO_BAD)/logs/7_final.log; exit 1; }
	EXTRACT_DB=$(ECO_BAD)/7_final.odb EXTRACT_SPEF=$(ECO_BAD)/7_final.spef \
	  $(BACKEND_RUN) $(PNR_FLOW)/extract.tcl > $(ECO_BAD)/logs/extract.log 2>&1 || { tail -20 $(ECO_BAD)/logs/extract.log; exit 1; }
	@if $(MAKE) --no-print-directory eco-retime-bad-compare > $(ECO_BAD)/logs/retime.log 2>&1; then \
	  cat $(ECO_BAD)/logs/retime.log; echo "check-eco-retime-bad: the re-timing passed on a bad input"; exit 1; fi
	grep -E '^ECO RETIME FAIL: |^  slow func: setup at ' $(ECO_BAD)/logs/retime.log
	@echo "eco_retime: failed as expected"

.PHONY: eco-retime-bad-compare
eco-retime-bad-compare:
	$(call eco_retime,$(PNR_RESULTS)/6_final.odb,$(ECO_SPEF),$(ECO_BAD)/7_final.odb,$(ECO_BAD)/7_final.spef,$(ECO_BAD)/retime,$(ECO_BAD)/reports/7_eco_retime.rpt,$(addprefix $(ECO_BAD)/,$(notdir $(ECO_LISTS))))

# ============================================================================
# Update skip paths
# ============================================================================

# The paths into the skip window registers and through disturb on the final
# database, one session a corner, in func mode: shift's setup has nanoseconds
.PHONY: window-paths
window-paths: $(BUILD)/7_final.odb $(call build_name,$(BACKEND_VIEW_SPEF) $(ECO_SEQ_FAST) $(BACKEND_SRAM_FAST))
	@mkdir -p $(PNR_REPORTS) $(PNR_RESULTS)/logs
	for corner in $(BACKEND_CORNERS); do \
	  WINDOW_CORNER=$$corner WINDOW_MODE=func WINDOW_DB=$(PNR_RESULTS)/7_final.odb WINDOW_SPEF=$(BACKEND_VIEW_SPEF) \
	    WINDOW_SDC=constraints/ncf_func.sdc WINDOW_OUT=$(PNR_REPORTS)/window_paths_$$corner.txt PNR_FLOW=$(PNR_FLOW) \
	    BACKEND_LIBS_FAST="$(ECO_LIBS_FAST)" BACKEND_THREADS=$(ECO_RETIME_THREADS) \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads $(ECO_RETIME_THREADS) $(PNR_ROOT)/scripts/window_paths.tcl \
	    > $(PNR_RESULTS)/logs/window_paths_$$corner.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	failed=0; for job in $$jobs; do wait $$job || failed=1; done; \
	grep -h '^WINDOW' $(PNR_RESULTS)/logs/window_paths_*.log && test $$failed = 0

# ============================================================================
# GDS
# ============================================================================

# The layer map's LEF paths count from the DEF's folder, or the GDS loses
# its vias with only a warning. The SRAM has no layout in the kit and stays
# an empty cell of its abstract's name.
$(call build_name,$(BACKEND_LYT)): $(PNR_PLATFORM_DIR)/KLayout/asap7.lyt $(PNR_TECH_LEF) $(PNR_LEFS)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $(BACKEND_LYT).new --reference-dir $(PNR_RESULTS) \
	  --lef-files $(PNR_TECH_LEF) $(PNR_LEFS)
	$(call keep_same,$@)

$(BUILD)/%_final.gds: $(BUILD)/%_final.odb $(call build_name,$(BACKEND_LYT))
	GDS_ALLOW_EMPTY='$(PNR_SRAM_MASTER)' $(KLAYOUT) -zz \
	  -rd design_name=$(DESIGN) \
	  -rd in_def=$(PNR_RESULTS)/$*_final.def \
	  -rd in_files="$(BACKEND_GDS)" \
	  -rd seal_file= \
	  -rd out_file=$(abspath $@) \
	  -rd tech_file=$(BACKEND_LYT) \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PNR_RESULTS)/logs/$*_gds.log 2>&1 \
	  || { tail -20 $(PNR_RESULTS)/logs/$*_gds.log; rm -f $@; exit 1; }

# ============================================================================
# Views
# ============================================================================

# Timing models are written without port drivers, whose delay would
# otherwise count into every arc.
$(call build_name,$(BACKEND_VIEW_SDC)): constraints/ncf_func.sdc
	@mkdir -p $(BACKEND_WORK)
	{ echo "# Generated by flow/backend.mk from $< without set_driving_cell"; \
	  grep -v '^ *set_driving_cell' $<; } > $@.new
	$(call keep_same,$@)

# Abstract and netlists, a timing model for each corner, and the hand-off
# constraints of each mode, one session each. Views of an earlier run are
# removed first, so that none can pass the check below.
$(call build_name,$(BACKEND_VIEWS))/views.done: $(BUILD)/views.inputs.sha $(call build_name,$(BACKEND_VIEW_SDC))
	@mkdir -p $(BACKEND_VIEWS) $(PNR_RESULTS)/logs
	rm -f $@ $(addprefix $(BACKEND_VIEWS)/,$(filter-out $(DESIGN).spef,$(BACKEND_VIEW_FILES)))
	for view in abstract $(BACKEND_CORNERS) $(addprefix sdc_,$(BACKEND_VIEW_MODES)); do \
	  BACKEND_VIEW=$$view $(BACKEND_RUN) $(PNR_FLOW)/views.tcl > $(PNR_RESULTS)/logs/7_views_$$view.log 2>&1 \
	    || { tail -40 $(PNR_RESULTS)/logs/7_views_$$view.log; exit 1; }; \
	done
	cp $(PNR_RESULTS)/7_final.gds $(BACKEND_VIEWS)/$(DESIGN).gds
	scripts/check_views.sh $(BACKEND_VIEWS) $(BACKEND_VIEW_FILES)
	$(KLAYOUT_PY) scripts/check_gds_layers.py $(BACKEND_VIEWS)/$(DESIGN).gds \
	  --stock $(STOCK_LYT) --derived $(DERIVED_LYT)
	touch $@

# ============================================================================
# Clock spread
# ============================================================================

# Earliest and latest register clock pins at SS on the extracted routing,
# with the worst slack of their paths
SPREAD_DB    ?= $(PNR_RESULTS)/7_final.odb
SPREAD_SPEF  ?= $(BACKEND_VIEW_SPEF)
SPREAD_COUNT ?= 12

.PHONY: clock-spread

clock-spread:
	@mkdir -p $(PNR_REPORTS)
	SPREAD_DB=$(SPREAD_DB) SPREAD_SPEF=$(SPREAD_SPEF) SPREAD_COUNT=$(SPREAD_COUNT) \
	  $(BACKEND_RUN) $(PNR_ROOT)/scripts/clock_spread.tcl > $(PNR_REPORTS)/clock_spread.rpt 2>&1 \
	  || { tail -20 $(PNR_REPORTS)/clock_spread.rpt; exit 1; }
	grep '^SPREAD' $(PNR_REPORTS)/clock_spread.rpt

# ============================================================================
# Spare rewire
# ============================================================================

# A metal-only change from spare cells on a copy of the final database: the
# list's pins are moved, the changed nets routed incrementally, and the
# rewired paths timed at SS and FF from the extracted routing, one session
# a corner. Not part of make signoff.
export REWIRE_DB   = $(PNR_RESULTS)/7_final.odb
export REWIRE_LIST ?= $(PNR_ROOT)/eco/spare_trial.rewire
export REWIRE_OUT  = $(PNR_RESULTS)/8_rewire_final.odb
export REWIRE_SPEF = $(BACKEND_WORK)/8_rewire_final.spef

rewire_INPUTS = $(call build_name,$(REWIRE_DB)) $(BACKEND_INPUTS) $(PNR_FLOW)/spare_rewire.tcl $(PNR_FLOW)/reroute.tcl $(REWIRE_LIST)

.PHONY: spare-rewire

$(BUILD)/rewire.inputs.sha: $(call build_name,$(REWIRE_DB))

$(call build_name,$(REWIRE_OUT)): $(BUILD)/rewire.inputs.sha
	@mkdir -p $(PNR_REPORTS) $(PNR_RESULTS)/logs
	$(BACKEND_RUN) $(PNR_FLOW)/spare_rewire.tcl > $(PNR_RESULTS)/logs/8_rewire.log 2>&1 \
	  || { tail -40 $(PNR_RESULTS)/logs/8_rewire.log; exit 1; }

$(call build_name,$(REWIRE_SPEF)): $(call build_name,$(REWIRE_OUT))
	$(call extract,8_rewire_final,$(REWIRE_SPEF))

spare-rewire: $(BUILD)/8_rewire_final.gds $(call build_name,$(REWIRE_SPEF))
	for corner in slow fast; do \
	  REWIRE_CORNER=$$corner REWIRE_MODE=func $(BACKEND_RUN) $(PNR_FLOW)/rewire_timing.tcl > $(PNR_RESULTS)/logs/8_rewire_timing_$$corner.log 2>&1 \
	    || { tail -20 $(PNR_RESULTS)/logs/8_rewire_timing_$$corner.log; exit 1; }; \
	done
	grep -h '^Rewire:' $(PNR_REPORTS)/8_rewire_final.rpt
	grep -h '^REWIRE' $(PNR_REPORTS)/8_rewire_final_timing_slow_func.rpt $(PNR_REPORTS)/8_rewire_final_timing_fast_func.rpt
