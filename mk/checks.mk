# ----------------------------------------------------------------------------
# checks.mk  The project's own checks of ncf
# ----------------------------------------------------------------------------

CHECKS      = build/checks
CHECK_TCL   = openroad -no_init -exit -threads 1
KLAYOUT_PY ?= $(or $(PYTHON_EXE),python3)

OWN_CHECKS  = check-scan check-reset-x check-tap-latency check-slvt check-utilization check-gds-layers \
              check-tracks check-views check-lms-convergence check-acquisition-long check-skip-window \
              check-cr2

# Checks of the flow's stages that are seen to fail on bad inputs only
STAGE_CHECKS_BAD = check-router-markers-bad check-eco-retime-bad
OWN_CHECKS_BAD   = $(addsuffix -bad,$(OWN_CHECKS)) $(STAGE_CHECKS_BAD)

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(OWN_CHECKS_BAD)

# ============================================================================
# Inputs
# ============================================================================

# Each check names the file it judges. Until the final database exists the
# scan simulation runs on the stitched placement and says so.
newest = $(firstword $(wildcard $(1)) $(lastword $(1)))

SCAN_DB      ?= $(call newest,$(BUILD)/7_final.odb $(BUILD)/3_dpl.odb)
SLVT_DB      ?= $(BUILD)/7_final.odb
SYNTH_DB     ?= $(BUILD)/1_synth.odb
FLOORPLAN_DB ?= $(BUILD)/2_floorplan.odb
PLACED_DB    ?= $(call newest,$(BUILD)/7_final.odb $(BUILD)/5_route.odb $(BUILD)/4_cts.odb \
                  $(BUILD)/3_dpl.odb $(BUILD)/3_place.odb)
FINAL_GDS    ?= $(BUILD)/7_final.gds
TRACKS_DB    ?= $(BUILD)/7_final.odb
TRACK_LAYERS ?= M5 M6 M7
ROUTE_DB     ?= $(BUILD)/5_route.odb

STOCK_LYT    = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
DERIVED_LYT  = build/platform/asap7_m7/KLayout/asap7.lyt

# run_check NAME COMMAND: the log goes to CHECKS/NAME.log and the figure
# lines to the terminal, with the log's end when the command printed none
define run_check
	@mkdir -p $(CHECKS)
	@$(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(SCAN|RESET X|TAP LATENCY|SLVT|UTILIZATION|GDS LAYERS|TRACKS|VIEWS|LMS CONVERGENCE|ACQUISITION|SKIP WINDOW|CR2|CR2 EDGES|CR2 FAULTS)[ :]|^(chain|[0-9]+|-6 dBFS|-20 dBFS|freeze|miss) ' $(CHECKS)/$(1).log \
	    || tail -20 $(CHECKS)/$(1).log; \
	  exit $$status
endef

# expect_failure NAME COMMAND TEXT: passes only when COMMAND fails and its
# log holds TEXT
define expect_failure
	@mkdir -p $(CHECKS)/bad
	@if $(2) > $(CHECKS)/bad/$(1).log 2>&1; then \
	  echo "$(1): the check passed on a bad input"; exit 1; fi
	@grep -E '$(strip $(3))' $(CHECKS)/bad/$(1).log || { \
	  echo "$(1): the check failed, but not with '$(strip $(3))'"; tail -20 $(CHECKS)/bad/$(1).log; exit 1; }
	@echo "$(1): failed as expected"
endef

# ============================================================================
# Scan shift simulation
# ============================================================================

check-scan:
	$(call run_check,scan,THREADS=$(THREADS) scripts/check_scan.sh $(SCAN_DB) $(CHECKS)/scan)

# Two flops of chain 3 swapped, and one scan enable of chain 5 tied low
check-scan-bad:
	@mkdir -p $(CHECKS)/bad
	SCAN_DB=$(SCAN_DB) BAD_DB=$(CHECKS)/bad/swapped_flops.odb \
	  $(CHECK_TCL) tests/cases/scan/swapped_flops.tcl > $(CHECKS)/bad/swapped_flops_make.log 2>&1
	$(call expect_failure,scan_swapped,scripts/check_scan.sh $(CHECKS)/bad/swapped_flops.odb \
	  $(CHECKS)/bad/scan_swapped,Chains hold [0-9]+ of [0-9]+ scan flops)
	SCAN_DB=$(SCAN_DB) BAD_DB=$(CHECKS)/bad/scan_enable_tied.odb \
	  $(CHECK_TCL) tests/cases/scan/scan_enable_tied.tcl > $(CHECKS)/bad/scan_enable_tied_make.log 2>&1
	$(call expect_failure,scan_enable,THREADS=$(THREADS) scripts/check_scan.sh $(CHECKS)/bad/scan_enable_tied.odb \
	  $(CHECKS)/bad/scan_enable,SCAN chain 5: .* [1-9][0-9]* errors)

# ============================================================================
# Four-state reset simulation
# ============================================================================

check-reset-x:
	$(call run_check,reset_x,scripts/check_reset_x.sh $(CHECKS)/reset_x)

check-reset-x-bad:
	$(call expect_failure,reset_x,scripts/check_reset_x.sh $(CHECKS)/bad/reset_x \
	  tests/cases/reset_x/ctrl_no_reset.patch,RESET X: mod_dither = )

# ============================================================================
# Tap update latency
# ============================================================================

check-tap-latency:
	$(call run_check,tap_latency,scripts/check_tap_latency.sh)

# The tap load strobe two cycles late. The script's fault mode passes only
# when the patch applies exactly and the check reports a latency over the limit.
check-tap-latency-bad:
	$(call run_check,tap_latency_bad,scripts/check_tap_latency.sh fault)

# ============================================================================
# End of the acquisition, a long bench run
# ============================================================================

# About 1.05 million cycles, outside continuous integration
check-acquisition-long:
	$(call run_check,acquisition_long,THREADS=$(THREADS) scripts/check_acquisition.sh $(CHECKS)/acquisition_long)

# An acquisition one update short must first fail on the output that
# follows update 2,048
check-acquisition-long-bad:
	$(call expect_failure,acquisition_long,THREADS=$(THREADS) scripts/check_acquisition.sh \
	  $(CHECKS)/bad/acquisition_long tests/faults/acquire_2047.patch,^ERROR [0-9.]+ ns cycle 1049[0-9]{3}: output word [0-9]+ is)

# ============================================================================
# SLVT share
# ============================================================================

check-slvt:
	$(call run_check,slvt,CHECK_DB=$(SLVT_DB) $(CHECK_TCL) scripts/check_slvt.tcl)

check-slvt-bad:
	@mkdir -p $(CHECKS)/bad
	PLATFORM_DIR=$(PLATFORM_DIR) BAD_DB=$(CHECKS)/bad/slvt_heavy.odb \
	  $(CHECK_TCL) tests/cases/slvt/slvt_heavy.tcl > $(CHECKS)/bad/slvt_heavy_make.log 2>&1
	$(call expect_failure,slvt,CHECK_DB=$(CHECKS)/bad/slvt_heavy.odb $(CHECK_TCL) scripts/check_slvt.tcl,\
	  SLVT: 4 of 10 standard cells)

# ============================================================================
# Utilization
# ============================================================================

check-utilization:
	$(call run_check,utilization,SYNTH_DB=$(SYNTH_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) PLACED_DB=$(PLACED_DB) \
	  $(CHECK_TCL) scripts/check_utilization.tcl)

check-utilization-bad:
	@mkdir -p $(CHECKS)/bad
	SYNTH_DB=$(SYNTH_DB) BAD_DB=$(CHECKS)/bad/small_core.odb \
	  $(CHECK_TCL) tests/cases/utilization/small_core.tcl > $(CHECKS)/bad/small_core_make.log 2>&1
	$(call expect_failure,utilization,SYNTH_DB=$(SYNTH_DB) FLOORPLAN_DB=$(CHECKS)/bad/small_core.odb \
	  PLACED_DB=$(CHECKS)/bad/small_core.odb $(CHECK_TCL) scripts/check_utilization.tcl,\
	  Starting utilization 7[0-9]\.[0-9]% is outside)

# ============================================================================
# Layers in the GDS
# ============================================================================

check-gds-layers:
	$(call run_check,gds_layers,$(KLAYOUT_PY) scripts/check_gds_layers.py $(FINAL_GDS) \
	  --stock $(STOCK_LYT) --derived $(DERIVED_LYT))

check-gds-layers-bad:
	@mkdir -p $(CHECKS)/bad
	$(KLAYOUT_PY) tests/cases/gds_layers/m8_shape.py $(CHECKS)/bad/m8_shape.gds
	$(call expect_failure,gds_layers,$(KLAYOUT_PY) scripts/check_gds_layers.py $(CHECKS)/bad/m8_shape.gds \
	  --stock $(STOCK_LYT) --derived $(DERIVED_LYT),M8 80/0 holds 1 shapes)

# ============================================================================
# Routing tracks of power and signals
# ============================================================================

check-tracks:
	$(call run_check,tracks,CHECK_DB=$(TRACKS_DB) TRACK_LAYERS="$(TRACK_LAYERS)" TRACK_REPORT=$(CHECKS)/tracks.txt \
	  $(CHECK_TCL) scripts/check_tracks.tcl)

# An M8 in the layer settings, and a database that is placed but not routed
check-tracks-bad:
	$(call expect_failure,tracks_layer,$(MAKE) --no-print-directory -f Makefile -f tests/cases/tracks/m8_layer.mk \
	  check-tracks TRACKS_DB=$(PLACED_DB) CHECKS=$(CHECKS)/bad/tracks_layer,has no routing layer M8)
	$(call expect_failure,tracks_unrouted,CHECK_DB=$(BUILD)/3_dpl.odb TRACK_LAYERS="$(TRACK_LAYERS)" \
	  TRACK_REPORT=$(CHECKS)/bad/tracks.txt $(CHECK_TCL) scripts/check_tracks.tcl,has no routed signal net)

# ============================================================================
# Hand-off views
# ============================================================================

check-views:
	$(call run_check,views,scripts/check_views.sh $(BACKEND_VIEWS) $(BACKEND_VIEW_FILES))

# bad_views CASE: a folder of links to the built views, which the case
# then spoils
BAD_VIEWS = $(CHECKS)/bad/views
define bad_views
	@rm -rf $(BAD_VIEWS)/$(1) && mkdir -p $(BAD_VIEWS)/$(1)
	@for view in $(BACKEND_VIEW_FILES); do ln -s $(BACKEND_VIEWS)/$$view $(BAD_VIEWS)/$(1)/$$view; done
endef

# One timing model emptied, one mode's constraints missing, and the block's
# own constraints, which source the sign-off tool's procedures, in place of
# the hand-off ones
check-views-bad:
	$(call bad_views,empty)
	rm $(BAD_VIEWS)/empty/$(DESIGN)_typical.lib && : > $(BAD_VIEWS)/empty/$(DESIGN)_typical.lib
	$(call expect_failure,views_empty,scripts/check_views.sh $(BAD_VIEWS)/empty $(BACKEND_VIEW_FILES),\
	  VIEWS FAIL: $(DESIGN)_typical.lib is empty)
	$(call bad_views,missing)
	rm $(BAD_VIEWS)/missing/$(DESIGN)_shift.sdc
	$(call expect_failure,views_missing,scripts/check_views.sh $(BAD_VIEWS)/missing $(BACKEND_VIEW_FILES),\
	  VIEWS FAIL: $(DESIGN)_shift.sdc is missing)
	$(call bad_views,sourced)
	rm $(BAD_VIEWS)/sourced/$(DESIGN)_func.sdc && cp constraints/ncf_func.sdc $(BAD_VIEWS)/sourced/$(DESIGN)_func.sdc
	$(call expect_failure,views_sourced,scripts/check_views.sh $(BAD_VIEWS)/sourced $(BACKEND_VIEW_FILES),\
	  VIEWS FAIL: $(DESIGN)_func.sdc is not self-contained)

# ============================================================================
# Router markers of the route and ECO stages
# ============================================================================

# A missing report, a report cut off inside a marker, and an empty report
# while the router recorded a marker, each judged by the stages' own check
ROUTER_REPORTS = $(CHECKS)/bad/router_reports
ROUTER_CHECK   = ROUTE_DB=$(ROUTE_DB) $(CHECK_TCL) tests/cases/router_markers/router_reports.tcl

check-router-markers-bad:
	@mkdir -p $(ROUTER_REPORTS)
	$(call expect_failure,router_missing,ROUTER_CASE=missing ROUTER_REPORT=$(ROUTER_REPORTS)/missing.rpt \
	  $(ROUTER_CHECK),Router report .*/missing.rpt is missing)
	$(call expect_failure,router_truncated,ROUTER_CASE=truncated ROUTER_REPORT=$(ROUTER_REPORTS)/truncated.rpt \
	  $(ROUTER_CHECK),line 6 is not understood: bbox = . 58.1$$)
	$(call expect_failure,router_unrecorded,ROUTER_CASE=unrecorded ROUTER_REPORT=$(ROUTER_REPORTS)/unrecorded.rpt \
	  $(ROUTER_CHECK),holds 0 markers and the router recorded 1)

# ============================================================================
# LMS convergence
# ============================================================================

.PHONY: check-lms-convergence-short

# The specification's convergence target on the bit-exact model (section 3.5)
check-lms-convergence:
	$(call run_check,lms_convergence,$(PYTHON) -B model/convergence.py --jobs 6)

# A few cases over 1,000 updates, from the ideal taps and on freeze only
check-lms-convergence-short:
	$(call run_check,lms_convergence_short,$(PYTHON) -B model/convergence.py --jobs 6 --subset short)

# The rule of release 1.0, at its shift of 14, must miss the target on a
# judged figure, not on a crash
check-lms-convergence-bad:
	$(call expect_failure,lms_convergence_bad,$(PYTHON) -B model/convergence.py --jobs 2 --rule dual --mu 14 \
	  --cases inband-6,^miss +-6 dBFS from ideal: lowest)

# ============================================================================
# All checks
# ============================================================================

# Every check runs, whatever an earlier one gave. A check that fails while
# signoff/pending lists its key (the check's name after "check-", with
# underscores) is a listed miss: it is printed as one and does not pass.
own-checks:
	@failed=""; missed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if ! $(MAKE) --no-print-directory $$check; then \
	    key=$$(echo $${check#check-} | tr - _); \
	    if grep -q "^$$key " signoff/pending; then missed="$$missed $$check"; \
	    else failed="$$failed $$check"; fi; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "Own checks failed:$$failed"; \
	  if [ -n "$$missed" ]; then echo "Listed misses (signoff/pending):$$missed"; fi; exit 1; fi; \
	if [ -n "$$missed" ]; then echo "Own checks passed but for the listed misses (signoff/pending):$$missed"; \
	else echo "Own checks passed"; fi

own-checks-bad:
	@failed=""; \
	for check in $(OWN_CHECKS_BAD); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Bad-input checks failed:$$failed"; exit 1; fi; \
	echo "Every check failed on its bad input"

# ============================================================================
# Update skip windows
# ============================================================================

.PHONY: check-skip-window check-skip-window-bad

# Stage-1, MU and CTRL writes inside skip windows, a reset inside one, and
# stage-1 writes in the first and last cycles of the windows and just outside
check-skip-window:
	$(call run_check,skip_window,THREADS=$(THREADS) scripts/check_skip_window.sh build/bench/skip_window/check)

# Stage-1 writes left out of the rule must fail every case that holds one,
# but for the freeze case, whose blocks with a stage-1 write have freeze set
# at their updates. Freeze left out of the rule must fail the freeze case.
check-skip-window-bad:
	$(call expect_failure,skip_window,THREADS=$(THREADS) scripts/check_skip_window.sh build/bench/skip_window/bad \
	  tests/faults/no_stage1_skip.patch,^SKIP WINDOW FAIL: 5 of 8 cases failed \(capture correlation overlap edges reset\))
	$(call expect_failure,skip_window_freeze,THREADS=$(THREADS) scripts/check_skip_window.sh build/bench/skip_window/bad_freeze \
	  tests/faults/no_freeze_skip.patch,^SKIP WINDOW FAIL: 1 of 8 cases failed \(freeze\))

# ============================================================================
# Packet-error skips
# ============================================================================

.PHONY: check-cr2 check-cr2-bad

# Stand-in scenarios on the testbench, the config run's flag spans, the
# directed bench at the window edges and the mutants of the CR-2 lines
check-cr2:
	$(call run_check,cr2,THREADS=$(THREADS) scripts/check_cr2.sh build/bench/cr2/check)

# The flag taken out of both windows must fail every case that it skips
check-cr2-bad:
	$(call expect_failure,cr2,THREADS=$(THREADS) scripts/check_cr2.sh build/bench/cr2/bad tests/faults/cr2_no_flag.patch,^CR2 FAIL: )
