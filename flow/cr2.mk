# ----------------------------------------------------------------------------
# cr2.mk  Change request CR-2 as a metal-only ECO
# ----------------------------------------------------------------------------

# The release 1.4 sources stay as they are. CR-2's RTL and model changes are
# patches, applied here to copies, and its layout is the base build's final
# database with spare cells rewired.
CR2_DIR       = eco/cr2
CR2_BUILD     = build/cr2
CR2_PATCHES   = $(CR2_DIR)/rtl.patch $(CR2_DIR)/model.patch
CR2_REWIRE    = $(CR2_DIR)/cr2.rewire
CR2_STAGE     = 8_cr2_final
CR2_OUT       = $(PNR_RESULTS)/$(CR2_STAGE).odb
CR2_FINAL     = $(abspath $(CR2_BUILD))/final
CR2_VIEWS     = $(abspath $(CR2_BUILD))/views
CR2_SPEF      = $(CR2_VIEWS)/$(DESIGN).spef
CR2_CORNERS   = slow typical fast
CR2_MODES     = func shift
CR2_SIGNOFF   = build/signoff/ncf_cr2
CR2_RELEASE   = build/signoff/ncf_cr2_release

.PHONY: cr2 cr2-sources cr2-vectors cr2-synth cr2-rewire cr2-base-timing cr2-timing cr2-views cr2-picture cr2-signoff

cr2: cr2-vectors cr2-synth cr2-base-timing cr2-timing cr2-views cr2-picture

# ============================================================================
# Patched sources
# ============================================================================

# A patch must apply exactly, with no offset or fuzz
cr2_sources_INPUTS = $(RTL) $(sort $(wildcard model/*.py)) $(CR2_PATCHES)

cr2-sources: $(CR2_BUILD)/sources.done

$(CR2_BUILD)/sources.done: $(CR2_BUILD)/cr2_sources.inputs.sha
	rm -rf $(CR2_BUILD)/rtl $(CR2_BUILD)/model
	mkdir -p $(CR2_BUILD)
	cp -r rtl model $(CR2_BUILD)/
	for patch in $(CR2_PATCHES); do \
	  patch -d $(CR2_BUILD) -p1 -F0 --forward --batch --no-backup-if-mismatch < $$patch > $(CR2_BUILD)/patch.log 2>&1 \
	    || { cat $(CR2_BUILD)/patch.log; exit 1; }; \
	  ! grep -q 'offset\|fuzz' $(CR2_BUILD)/patch.log || { cat $(CR2_BUILD)/patch.log; exit 1; }; \
	done
	touch $@

# ============================================================================
# Vectors
# ============================================================================

# Every locked case from the patched model. The config run's own packet
# errors and clears come from the testbench's traffic, which its scenario
# does not hold, so the model reads their cycles from an overlay of the same
# name.
cr2_vectors_INPUTS = $(sort $(wildcard tests/cases/*.scn $(CR2_DIR)/cases/*.scn)) $(CR2_BUILD)/sources.done

cr2-vectors: $(CR2_BUILD)/vectors/vectors.done

$(CR2_BUILD)/cr2_vectors.inputs.sha: $(CR2_BUILD)/sources.done

$(CR2_BUILD)/vectors/vectors.done: $(CR2_BUILD)/cr2_vectors.inputs.sha
	rm -rf $(CR2_BUILD)/vectors
	mkdir -p $(CR2_BUILD)/vectors
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(PYTHON) -B $(CR2_BUILD)/model/gen_vectors.py \
	  --cases tests/cases --overlay $(CR2_DIR)/cases --vectors $(CR2_BUILD)/vectors
	for file in tests/cases/vectors/*.hex; do \
	  name=$$(basename $$file); \
	  tail -n +2 $$file > $(CR2_BUILD)/vectors/locked.tmp; \
	  tail -n +2 $(CR2_BUILD)/vectors/$$name | cmp -s - $(CR2_BUILD)/vectors/locked.tmp \
	    || echo "CR2 vectors: $$name differs from the locked vectors below its header line"; \
	done
	rm -f $(CR2_BUILD)/vectors/locked.tmp
	touch $@

# ============================================================================
# Checks of the change
# ============================================================================

.PHONY: check-cr2 check-cr2-bad check-cr2-faults check-cr2-faults-bad

# Stand-in scenarios on the locked testbench, the locked runs with the
# ECO's vectors, the directed bench at the window edges and the mutants,
# on the patched RTL and on release 1.4's
check-cr2:
	$(call run_check,cr2,THREADS=$(THREADS) scripts/check_cr2.sh build/bench/cr2/check)

# The flag taken out of both windows must fail every case that it skips
check-cr2-bad:
	$(call expect_failure,cr2,THREADS=$(THREADS) scripts/check_cr2.sh build/bench/cr2/bad tests/faults/cr2_no_flag.patch,^CR2 FAIL: )

# Stuck-at faults on the rewired pins, each detected in one capture cycle
# from scan-loaded flip-flops. The base database, whose spare pins are tied,
# must fail.
check-cr2-faults: $(BUILD)/$(CR2_STAGE).odb
	$(call run_check,cr2_faults,scripts/check_cr2_faults.sh $(CR2_OUT) build build/cr2_faults/$(CR2_STAGE))

check-cr2-faults-bad: $(BUILD)/7_final.odb
	$(call expect_failure,cr2_faults,scripts/check_cr2_faults.sh $(PNR_RESULTS)/7_final.odb build build/cr2_faults/7_final,^CR2 FAULTS CHECK FAIL: )

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The netlist that equivalence compares the layout with. The layout itself
# is not made from it.
cr2-synth: $(CR2_BUILD)/synth.done

$(CR2_BUILD)/synth.done: $(CR2_BUILD)/sources.done build/platform/platform.done
	$(MAKE) --no-print-directory synth BUILD=$(CR2_BUILD)/synth RTL="$$(echo $(CR2_BUILD)/rtl/*.v)"
	touch $@

# ============================================================================
# Rewire
# ============================================================================

# A copy of the base final database with the list's pins moved, the changed
# nets routed incrementally and the result checked for changed cells
cr2_rewire_INPUTS = $(BUILD)/7_final.odb $(BACKEND_INPUTS) $(PNR_FLOW)/spare_rewire.tcl $(PNR_FLOW)/reroute.tcl $(CR2_REWIRE)
extract8_INPUTS   = $(BUILD)/$(CR2_STAGE).odb $(EXTRACT_INPUTS)

cr2-rewire: $(BUILD)/$(CR2_STAGE).gds

$(BUILD)/cr2_rewire.inputs.sha: $(BUILD)/7_final.odb
$(BUILD)/extract8.inputs.sha:   $(BUILD)/$(CR2_STAGE).odb

$(BUILD)/$(CR2_STAGE).odb: $(BUILD)/cr2_rewire.inputs.sha
	@mkdir -p $(PNR_REPORTS) $(PNR_RESULTS)/logs
	REWIRE_DB=$(PNR_RESULTS)/7_final.odb REWIRE_LIST=$(abspath $(CR2_REWIRE)) REWIRE_OUT=$(CR2_OUT) \
	  $(BACKEND_RUN) $(PNR_FLOW)/spare_rewire.tcl > $(PNR_RESULTS)/logs/$(CR2_STAGE).log 2>&1 \
	  || { tail -40 $(PNR_RESULTS)/logs/$(CR2_STAGE).log; exit 1; }
	grep -h '^Rewire:' $(PNR_REPORTS)/$(CR2_STAGE).rpt

$(call build_name,$(CR2_SPEF)): $(BUILD)/extract8.inputs.sha
	$(call extract,$(CR2_STAGE),$(CR2_SPEF))

# ============================================================================
# Timing of the joined paths
# ============================================================================

# rewire_timing CORNER MODE DATABASE SPEF: one session, the fast corner with
# the clock-gate libraries that the hold ECO and sign-off read
define rewire_timing
	REWIRE_CORNER=$(1) REWIRE_MODE=$(2) REWIRE_OUT=$(3) REWIRE_SPEF=$(4) REWIRE_LIST=$(abspath $(CR2_REWIRE)) \
	  REWIRE_BASE=$(5) BACKEND_LIBS_FAST="$(ECO_LIBS_FAST)" \
	  $(BACKEND_RUN) $(PNR_FLOW)/rewire_timing.tcl > $(PNR_RESULTS)/logs/$(notdir $(basename $(3)))_timing_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(PNR_RESULTS)/logs/$(notdir $(basename $(3)))_timing_$(1)_$(2).log; exit 1; }

endef

# The base build's slack on every pin that the change joins, before it
cr2-base-timing: $(BUILD)/7_final.odb $(call build_name,$(BACKEND_VIEW_SPEF) $(ECO_SEQ_FAST) $(BACKEND_SRAM_FAST))
	$(foreach corner,$(CR2_CORNERS),$(foreach mode,$(CR2_MODES), \
	  $(call rewire_timing,$(corner),$(mode),$(PNR_RESULTS)/7_final.odb,$(BACKEND_VIEW_SPEF),1)))
	grep -h '^BASE' $(foreach corner,$(CR2_CORNERS),$(foreach mode,$(CR2_MODES),$(PNR_REPORTS)/7_final_timing_$(corner)_$(mode).rpt))

# The rewired endpoints after the route, at every corner in both modes
cr2-timing: $(BUILD)/$(CR2_STAGE).gds $(call build_name,$(CR2_SPEF) $(ECO_SEQ_FAST) $(BACKEND_SRAM_FAST))
	$(foreach corner,$(CR2_CORNERS),$(foreach mode,$(CR2_MODES), \
	  $(call rewire_timing,$(corner),$(mode),$(CR2_OUT),$(CR2_SPEF),0)))
	grep -h '^REWIRE' $(foreach corner,$(CR2_CORNERS),$(foreach mode,$(CR2_MODES),$(PNR_REPORTS)/$(CR2_STAGE)_timing_$(corner)_$(mode).rpt))
	REWIRE_OUT=$(CR2_OUT) REWIRE_LIST=$(abspath $(CR2_REWIRE)) $(BACKEND_RUN) scripts/spare_legs.tcl \
	  > $(PNR_REPORTS)/$(CR2_STAGE)_legs.rpt 2>&1 || { tail -20 $(PNR_REPORTS)/$(CR2_STAGE)_legs.rpt; exit 1; }
	grep -h '^SPARE\|^LEG' $(PNR_REPORTS)/$(CR2_STAGE)_legs.rpt

# ============================================================================
# Pictures
# ============================================================================

# The routed block, and its placement with the used spares and their legs
# marked, for the run record
CR2_PICTURE ?= runs/cr2_spares.png
CR2_ROUTED  ?= runs/cr2_routed.png

cr2-picture: $(BUILD)/$(CR2_STAGE).gds
	REWIRE_OUT=$(CR2_OUT) REWIRE_LIST=$(abspath $(CR2_REWIRE)) ECO_BOXES=$(PNR_REPORTS)/$(CR2_STAGE)_boxes.txt \
	  ECO_ROUTED=$(abspath $(CR2_ROUTED)) $(BACKEND_RUN) scripts/eco_picture.tcl > $(PNR_RESULTS)/logs/$(CR2_STAGE)_picture.log 2>&1 \
	  || { tail -20 $(PNR_RESULTS)/logs/$(CR2_STAGE)_picture.log; exit 1; }
	$(KLAYOUT_PY) scripts/eco_picture.py $(PNR_REPORTS)/$(CR2_STAGE)_boxes.txt $(CR2_PICTURE) --title "$(CR2_STAGE)"

# ============================================================================
# Views
# ============================================================================

# The views script reads the final database of its results folder, so the
# ECO's results folder holds the rewired database under that name
cr2-views: $(CR2_VIEWS)/views.done

$(CR2_VIEWS)/views.done: $(BUILD)/$(CR2_STAGE).gds $(call build_name,$(CR2_SPEF) $(BACKEND_VIEW_SDC) $(BACKEND_SRAM_FAST)) \
                         $(PNR_FLOW)/views.tcl scripts/check_views.sh
	@mkdir -p $(CR2_FINAL)/reports $(CR2_VIEWS) $(PNR_RESULTS)/logs
	rm -f $@ $(addprefix $(CR2_VIEWS)/,$(filter-out $(DESIGN).spef,$(BACKEND_VIEW_FILES)))
	ln -f $(CR2_OUT) $(CR2_FINAL)/7_final.odb
	for view in abstract $(BACKEND_CORNERS) $(addprefix sdc_,$(BACKEND_VIEW_MODES)); do \
	  PNR_RESULTS=$(CR2_FINAL) PNR_REPORTS=$(CR2_FINAL)/reports BACKEND_VIEWS=$(CR2_VIEWS) BACKEND_VIEW_SPEF=$(CR2_SPEF) \
	  BACKEND_VIEW=$$view $(BACKEND_RUN) $(PNR_FLOW)/views.tcl > $(PNR_RESULTS)/logs/$(CR2_STAGE)_views_$$view.log 2>&1 \
	    || { tail -40 $(PNR_RESULTS)/logs/$(CR2_STAGE)_views_$$view.log; exit 1; }; \
	done
	cp $(BUILD)/$(CR2_STAGE).gds $(CR2_VIEWS)/$(DESIGN).gds
	scripts/check_views.sh $(CR2_VIEWS) $(BACKEND_VIEW_FILES)
	$(KLAYOUT_PY) scripts/check_gds_layers.py $(CR2_VIEWS)/$(DESIGN).gds \
	  --stock $(STOCK_LYT) --derived $(DERIVED_LYT)
	touch $@

# ============================================================================
# Sign-off
# ============================================================================

# The full run and the release bars side by side, each in its own folder,
# then the change's own checks
cr2-signoff: cr2
	mkdir -p build/signoff
	{ signoff run signoff/ncf_cr2.toml -j 7 --out $(CR2_SIGNOFF) > build/signoff/ncf_cr2.log 2>&1; \
	  echo $$? > build/signoff/ncf_cr2.status; } & \
	{ signoff run signoff/ncf_cr2.toml --release -j 7 --out $(CR2_RELEASE) > build/signoff/ncf_cr2_release.log 2>&1; \
	  echo $$? > build/signoff/ncf_cr2_release.status; } & \
	wait
	tail -12 build/signoff/ncf_cr2.log
	tail -4 build/signoff/ncf_cr2_release.log
	$(MAKE) --no-print-directory -k check-cr2 check-cr2-bad check-cr2-faults check-cr2-faults-bad; echo $$? > $(CR2_BUILD)/checks.status
	test "$$(cat build/signoff/ncf_cr2.status)" = 0 && test "$$(cat build/signoff/ncf_cr2_release.status)" = 0 \
	  && test "$$(cat $(CR2_BUILD)/checks.status)" = 0
