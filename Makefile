# Piculet-CGJ: synthesis, layout through placement, checks and sign-off

TOP := piculet_cgj
BUILD ?= build/$(TOP)
THREADS ?= 4
# NUM_GROUPS=N overrides the RTL's own value, for trial synthesis only
PARAMETERS := $(if $(NUM_GROUPS),NUM_GROUPS=$(NUM_GROUPS))
export FLOW_HOME ?= /opt/orfs/flow

RTL_FILES := rtl/piculet_pkg.sv $(sort $(filter-out rtl/piculet_pkg.sv,$(wildcard rtl/*.sv)))
# The layout is closed at the 1 GHz grade, whose functional constraints are tighter than the
# 900 MHz grade's in every bound; sign-off times the same layout at both grades. A grade's file
# sets the clock periods and comes ahead of each mode's constraints.
SDC_GRADE := constraints/grade_1g.sdc
SDC_FUNC := $(SDC_GRADE) constraints/func.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_CONFIG_1G := signoff/$(TOP)_1g.toml
FLOW_COMMON := flow/load.tcl flow/settings.tcl $(SDC_FUNC)

include tools/tools.mk

.PHONY: all synth synth-units floorplan pdn place flow-ci equiv equiv-synth equiv-place early early-1g \
	check-floorplan check-floorplan-bad bump-sources model ci ci-bench ci-bench-1g ci-bounds signoff clean FORCE
.DELETE_ON_ERROR:

all: flow-ci

# Content stamps
# A stage's stamp is rewritten only when the content of its inputs changes, so a stage
# reruns on a real change and not on a touched or rebuilt file with the same content.
# A stage's own STAMP_EXTRA is private, because make would otherwise hand it on to the
# stamps of the stages before, whose content then depended on the target asked for.
define update_stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo "$(STAMP_EXTRA)"; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Synthesis
# Thread counts are part of each stage's inputs, because the tools repeat a result exactly
# only at the same count.
$(BUILD)/synth.sha: private STAMP_EXTRA = $(PARAMETERS) threads=$(SYNTH_THREADS)
$(BUILD)/synth.sha: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk FORCE
	$(update_stamp)

$(BUILD)/synth/synth.v: $(BUILD)/synth.sha
	@mkdir -p $(@D)
	$(SYNTHESIZE) $(BUILD)/synth $(TOP) "$(SDC_FUNC)" $(SYNTH_THREADS) "$(PARAMETERS)" $(RTL_FILES) \
	  > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	python3 scripts/netlist_counts.py $@ | tail -2

synth: $(BUILD)/synth/synth.v

# Cell counts by unit, from a build that keeps the hierarchy
synth-units: $(BUILD)/synth.sha
	@mkdir -p $(BUILD)/synth_units
	SYNTH_BY_UNIT=1 $(SYNTHESIZE) $(BUILD)/synth_units $(TOP) "$(SDC_FUNC)" $(SYNTH_THREADS) "$(PARAMETERS)" $(RTL_FILES) \
	  > $(BUILD)/synth_units.log 2>&1 || { tail -20 $(BUILD)/synth_units.log; exit 1; }
	python3 scripts/netlist_counts.py $(BUILD)/synth_units/synth.v | tee $(BUILD)/synth_units/units.rpt

# Layout stages
LAYOUT_ENV = BUILD_DIR=$(BUILD) THREADS=$(LAYOUT_THREADS) SDC="$(SDC_FUNC)" NETLIST=$(BUILD)/synth/synth.v

$(BUILD)/floorplan.sha: private STAMP_EXTRA = threads=$(LAYOUT_THREADS)
$(BUILD)/floorplan.sha: $(BUILD)/synth/synth.v flow/floorplan.tcl flow/scan.tcl flow/spares.tcl $(FLOW_COMMON) FORCE
	$(update_stamp)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sha
	$(LAYOUT_ENV) $(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	@! grep -E '$(LAYOUT_LOG_FAULTS)' $(BUILD)/floorplan.log

$(BUILD)/pdn.sha: private STAMP_EXTRA = threads=$(LAYOUT_THREADS)
$(BUILD)/pdn.sha: $(BUILD)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(update_stamp)
$(BUILD)/pdn.odb: $(BUILD)/pdn.sha
	$(LAYOUT_ENV) $(LAYOUT) flow/pdn.tcl > $(BUILD)/pdn.log 2>&1 || { tail -20 $(BUILD)/pdn.log; exit 1; }
	@! grep -E '$(LAYOUT_LOG_FAULTS)' $(BUILD)/pdn.log

$(BUILD)/place.sha: private STAMP_EXTRA = threads=$(LAYOUT_THREADS)
$(BUILD)/place.sha: $(BUILD)/pdn.odb flow/place.tcl flow/scan.tcl $(FLOW_COMMON) FORCE
	$(update_stamp)
$(BUILD)/place.odb: $(BUILD)/place.sha
	$(LAYOUT_ENV) $(LAYOUT) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }
	@! grep -E '$(LAYOUT_LOG_FAULTS)' $(BUILD)/place.log
	@head -2 $(BUILD)/global_place.timing.rpt

floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
flow-ci: place

# Equivalence with the RTL
EQUIV_ENV = TOP=$(TOP) RTL_FILES="$(RTL_FILES)" PARAMETERS="$(PARAMETERS)" EQUIV_THREADS=$(EQUIV_THREADS)

$(BUILD)/equiv/synth.ok: $(BUILD)/synth/synth.v tools/equiv.sh
	@mkdir -p $(@D)
	$(EQUIV_ENV) $(EQUIVALENCE) $< $(BUILD)/equiv/synth 0 $(BUILD)/synth/stages > $(BUILD)/equiv/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/equiv/synth.log; exit 1; }
	@tail -1 $(BUILD)/equiv/synth.log | tee $@

$(BUILD)/equiv/place.ok: $(BUILD)/place.odb tools/equiv.sh
	@mkdir -p $(@D)
	$(EQUIV_ENV) $(EQUIVALENCE) $(BUILD)/place.v $(BUILD)/equiv/place 1 $(BUILD)/synth/stages > $(BUILD)/equiv/place.log 2>&1 \
	  || { tail -20 $(BUILD)/equiv/place.log; exit 1; }
	@tail -1 $(BUILD)/equiv/place.log | tee $@

equiv-synth: $(BUILD)/equiv/synth.ok
equiv-place: $(BUILD)/equiv/place.ok
equiv: equiv-synth equiv-place

# Early sign-off on the placed layout, at each speed grade
early: $(BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD)/place.def --out build/signoff/$(TOP).early

early-1g: $(BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG_1G) -j $(THREADS) --early $(BUILD)/place.def --out build/signoff/$(TOP)_1g.early

# Floorplan and scan targets
check-floorplan: $(BUILD)/place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/place.def --floorplan-def $(BUILD)/floorplan.def \
	  --settings flow/settings.tcl --chains $(BUILD)/scan_chains.txt

# The checker must reject a floorplan that breaks the targets.
check-floorplan-bad:
	@if python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def \
	  --floorplan-def tests/cases/bad_floorplan.def --settings tests/cases/bad_settings.tcl; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else echo "check_floorplan rejected the bad floorplan, as it must"; fi

# Power sources for the IR analysis, from the bump map and the grid's M9 straps
bump-sources: $(BUILD)/pdn.odb
	python3 scripts/bump_sources.py --def $(BUILD)/pdn.def --config $(SIGNOFF_CONFIG)

model:
	$(MAKE) -C model

include flow/backend.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/gating.mk
include scripts/release12.mk
include scripts/probes.mk
include scripts/survivors.mk
include scripts/resets.mk

# CI runs this with -k, so that each check reports even when an earlier one fails. The 1 GHz
# grade's bench and early runs and the own testbenches are left to make signoff, which repeats
# them in its whole 1 GHz run and its own checks. The testbenches' port-level runs still take
# part in ci-bench as sign-off's extra benches.
ci: ci-bench flow-ci equiv early check-floorplan check-floorplan-bad ci-bounds ci-checks-bad resets-checks resets-checks-bad

# The own checks' bad inputs that need no clock tree; the rest run with make signoff
ci-checks-bad: $(BUILD)/place.odb
	$(MAKE) check-scan-bad SCAN_NETLIST=$(BUILD)/place.v
	$(MAKE) check-mbist-bad MBIST_NETLIST=$(BUILD)/place.v
	$(MAKE) check-xcheck-bad check-cell-mix-bad check-ir-maps-bad
	$(MAKE) check-spares check-spares-bad SPARES_DEF=$(BUILD)/place.def SPARES_ROUTED=

# The crossing and reset bounds of both grades, read on the placed layout
ci-bounds: $(BUILD)/place.odb
	$(MAKE) check-bounds check-bounds-bad BOUNDS_DB=$(BUILD)/place.odb

ci-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench

ci-bench-1g:
	signoff run $(SIGNOFF_CONFIG_1G) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench-1g

# The whole sign-off at both grades, then the project's own checks of what sign-off does not
# measure
signoff: signoff-full
	$(MAKE) -j1 -k checks checks-bad eco-cases gating-checks gating-checks-bad release12-checks release12-checks-bad \
	  survivors-checks survivors-checks-bad probes probes-bad resets-checks resets-checks-bad IR_RUN=build/signoff/full_1g

clean:
	rm -rf $(BUILD) build/signoff/$(TOP) build/signoff/$(TOP).early build/signoff/$(TOP)_1g build/signoff/$(TOP)_1g.early \
	  build/signoff/ci-bench build/signoff/ci-bench-1g build/signoff/full build/signoff/full_1g

FORCE:
