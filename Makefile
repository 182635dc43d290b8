# ----------------------------------------------------------------------------
# Makefile  Build of the ncf block
# ----------------------------------------------------------------------------

DESIGN   = ncf
BUILD   ?= build/$(DESIGN)
RTL     ?= $(sort $(wildcard rtl/*.v))
THREADS ?= 4
PYTHON  ?= /usr/bin/python3

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all ci signoff platform synth check-derive-bad check-derive-bad-fails FORCE
.DELETE_ON_ERROR:

all: synth

# Landing checks, as continuous integration runs them
ci:
	scripts/ci.sh

# Every stage to GDS and the views, then the full sign-off and the own checks
signoff:
	mkdir -p $(BUILD)
	date +%s > $(BUILD)/signoff.start
	$(MAKE) platform synth floorplan spares place scan dpl cts route finish eco views
	signoff run signoff/ncf.toml -j 8; echo $$? > $(BUILD)/signoff.status
	$(MAKE) -k own-checks; echo $$? > $(BUILD)/own-checks.status
	echo "make signoff: $$(( $$(date +%s) - $$(cat $(BUILD)/signoff.start) )) s"
	test "$$(cat $(BUILD)/signoff.status)" = 0 && test "$$(cat $(BUILD)/own-checks.status)" = 0

# ============================================================================
# Content stamps
# ============================================================================

# A stage lists what it reads in STAGE_INPUTS (files) and STAGE_SETTINGS
# (text). Its stamp BUILD/STAGE.inputs.sha gets a new date only when their
# content changes, so a stage is redone for new content and never for a date.
%.inputs.sha: FORCE
	@flow/stamp.sh $@ '$($(notdir $*)_SETTINGS)' $($(notdir $*)_INPUTS)

FORCE:

# ============================================================================
# Platform
# ============================================================================

STOCK_PLATFORM = $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR = $(CURDIR)/build/platform/asap7_m7

platform_INPUTS   = flow/derive_platform.py $(shell $(PYTHON) flow/derive_platform.py --stock $(STOCK_PLATFORM) --inputs)
platform_SETTINGS = $(STOCK_PLATFORM) $(sort $(wildcard $(STOCK_PLATFORM)/* $(STOCK_PLATFORM)/*/*))

platform: build/platform/platform.done

build/platform/platform.done: build/platform/platform.inputs.sha
	$(PYTHON) flow/derive_platform.py --stock $(STOCK_PLATFORM) --out $(PLATFORM_DIR) --diff flow/platform.diff
	touch $@

# Tampered technology LEF, which the derivation must refuse
check-derive-bad:
	$(PYTHON) flow/derive_platform.py --stock $(STOCK_PLATFORM) \
	    --out build/platform/tamper/asap7_m7 --diff build/platform/tamper/platform.diff \
	    --tamper lef/asap7_tech_1x_201209.lef=tests/cases/derive_bad/tech_extra_layer.lef

check-derive-bad-fails:
	@mkdir -p build/platform
	@if $(MAKE) --no-print-directory check-derive-bad 2> build/platform/tamper.log; then \
	    echo "check-derive-bad passed on a tampered LEF" >&2; exit 1; \
	fi
	grep -F 'addition in the diff: +LAYER M10' build/platform/tamper.log
	@echo "check-derive-bad failed as expected"

# ============================================================================
# Synthesis (ORFS)
# ============================================================================

# DFFHQx4 has no scan twin, so plain flops map to DFFHQN. The platform sets
# this list with '=', so it goes on make's command line. The platform also
# bars the fractional-drive cells (*xp*), and ABC then maps every XOR,
# majority and NAND gate at x1 or x2: 17% more cell area at synthesis (run
# area-2). Synthesis uses them, and the repairs of the later stages do not
# (PNR_DONT_USE), so every cell that a repair adds or resizes is at least x1.
# The five-input xp2 cells stay barred: NAND5xp2's output pin lies 9 nm from
# its west edge on M1, where the kit's other cells keep 17 to 18 nm, and
# beside a MAJIxp5 it left an M1 spacing marker that 64 router passes could
# not clear (run candidate-1).
DONT_USE_CELLS = *x1p*_ASAP7* *5xp2_ASAP7* SDF* ICG* DFFHQx4*

# Yosys names a function's result net after the source file, so the RTL is
# given relative to the checkout and no name depends on the checkout's path.
ORFS_WORK    = $(abspath $(BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN)/base
ORFS_VARIABLES = DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                 WORK_HOME=$(ORFS_WORK) \
                 FLOW_VARIANT=base \
                 NUM_CORES=$(THREADS) \
                 VERILOG_FILES="$(RTL)" \
                 DONT_USE_CELLS="$(DONT_USE_CELLS)"

# The flow reads the functional constraints with scan_en free.
ORFS = NCF_SCAN_EN_FREE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_VARIABLES)

synth_INPUTS   = $(RTL) flow/config.mk flow/synth_flatten.tcl constraints/ncf_func.sdc build/platform/platform.inputs.sha
synth_SETTINGS = $(ORFS_VARIABLES)

synth: $(BUILD)/1_synth.v

$(BUILD)/synth.inputs.sha: build/platform/platform.done

# The SDC is kept as written. OpenSTA's canonical 1_synth.sdc of ORFS drops
# every set_timing_derate and the budgets' link to the clock tree.
$(BUILD)/1_synth.v: $(BUILD)/synth.inputs.sha build/platform/platform.done
	$(if $(RTL),,$(error no Verilog in rtl/))
	rm -rf $(ORFS_WORK)
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.sdc $(BUILD)/1_synth.sdc
	cp $(ORFS_RESULTS)/1_synth.odb $(BUILD)/1_synth.odb
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# ============================================================================
# Later stages
# ============================================================================

-include flow/pnr.mk
-include flow/backend.mk
-include mk/checks.mk
-include mk/power.mk

ifeq ($(wildcard flow/pnr.mk),)
floorplan spares place cts route finish:
	@echo "make $@: flow/pnr.mk is not in this checkout" >&2
	@exit 1
endif
