# Back end: clock tree, routing, finish, GDS, hand-off views and the full sign-off run
# Included from the Makefile after tools/tools.mk and the placement stages.

BACKEND_COMMON := flow/backend.tcl $(FLOW_COMMON)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SIGNOFF_THREADS ?= 8
VIEW_CORNERS := SS TT FF
VIEWS_DIR := $(BUILD)/views

.PHONY: cts route eco eco-cases finish gds views signoff-full picture drc-sample

# Clock tree
# LAYOUT_CTS_OPTIONS holds the tree builder's own options, from the tool settings.
$(BUILD)/cts.sha: private STAMP_EXTRA = $(LAYOUT_CTS_OPTIONS) threads=$(LAYOUT_THREADS)
$(BUILD)/cts.sha: $(BUILD)/place.odb flow/cts.tcl $(BACKEND_COMMON) FORCE
	$(update_stamp)
$(BUILD)/cts.odb: $(BUILD)/cts.sha
	$(LAYOUT_ENV) CTS_OPTIONS="$(LAYOUT_CTS_OPTIONS)" $(LAYOUT) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -20 $(BUILD)/cts.log; exit 1; }
	@! grep -E '$(LAYOUT_LOG_FAULTS)' $(BUILD)/cts.log
	@grep -E '^cts: (slow|fast|clk|rclk) ' $(BUILD)/cts.log

# Routing
$(BUILD)/route.sha: private STAMP_EXTRA = threads=$(LAYOUT_THREADS)
$(BUILD)/route.sha: $(BUILD)/cts.odb flow/route.tcl $(BACKEND_COMMON) FORCE
	$(update_stamp)
$(BUILD)/route.odb: $(BUILD)/route.sha
	$(LAYOUT_ENV) $(LAYOUT) flow/route.tcl > $(BUILD)/route.log 2>&1 || { tail -20 $(BUILD)/route.log; exit 1; }
	@! grep -E '$(LAYOUT_LOG_FAULTS)' $(BUILD)/route.log
	@grep -E '^route: ' $(BUILD)/route.log

# ECO on the routed database
# ECO_STRAPS may name a committed list of extra power straps and vias, which the stage draws
# before it repairs what misses. The stage times every sign-off mode beside the layout view.
# LAYOUT_ECO_OPTIONS and LAYOUT_ECO_HOLD_OPTIONS are the repair's own options, from the tool
# settings.
ECO_STRAPS ?=
# Each mode's files joined by commas, the speed grade's first
ECO_MODE_SDCS := $(SDC_GRADE),constraints/func.sdc constraints/shift.sdc $(SDC_GRADE),constraints/mbist.sdc
ECO_MODE_FILES := $(SDC_GRADE) constraints/func.sdc constraints/shift.sdc constraints/mbist.sdc
ECO_ENV = $(LAYOUT_ENV) MODE_SDCS="$(ECO_MODE_SDCS)" ECO_STRAPS="$(ECO_STRAPS)" \
  ECO_OPTIONS="$(LAYOUT_ECO_OPTIONS)" ECO_HOLD_OPTIONS="$(LAYOUT_ECO_HOLD_OPTIONS)"

$(BUILD)/eco.sha: private STAMP_EXTRA = $(ECO_STRAPS) $(LAYOUT_ECO_OPTIONS) $(LAYOUT_ECO_HOLD_OPTIONS) threads=$(LAYOUT_THREADS)
$(BUILD)/eco.sha: $(BUILD)/route.odb flow/eco.tcl $(BACKEND_COMMON) $(ECO_MODE_FILES) $(ECO_STRAPS) FORCE
	$(update_stamp)
$(BUILD)/eco.odb: $(BUILD)/eco.sha
	$(ECO_ENV) $(LAYOUT) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || { tail -20 $(BUILD)/eco.log; exit 1; }
	@! grep -E '$(LAYOUT_LOG_FAULTS)' $(BUILD)/eco.log
	@grep -E '^(result|cells added|nets rerouted|misses after)' $(BUILD)/eco.summary

# The ECO's own cases, each on a link to the routed database in a folder of its own. The
# tightened constraints ask for more setup and hold margin than the layout has, which the stage
# must repair; the strap list must be drawn and routed without a marker.
ECO_CASES_DIR := $(BUILD)/eco_cases
eco-cases: $(BUILD)/route.odb
	@for case in timing straps; do mkdir -p $(ECO_CASES_DIR)/$$case; \
	  ln -sf $(abspath $(BUILD))/route.odb $(abspath $(BUILD))/route.def $(ECO_CASES_DIR)/$$case/; done
	$(ECO_ENV) BUILD_DIR=$(ECO_CASES_DIR)/timing SDC="$(SDC_GRADE) tests/cases/eco_tight.sdc" $(LAYOUT) flow/eco.tcl \
	  > $(ECO_CASES_DIR)/timing/eco.log 2>&1 || { tail -20 $(ECO_CASES_DIR)/timing/eco.log; exit 1; }
	@awk '/^misses before/ {before = $$3} /^misses after/ {after = $$3} /^router markers/ {markers = $$3} \
	  END {exit !(before > 0 && after == 0 && markers == 0)}' $(ECO_CASES_DIR)/timing/eco.summary \
	  && echo "ECO repaired the tightened constraints: $$(grep -E '^(misses (before|after)|cells added|nets rerouted)' \
	    $(ECO_CASES_DIR)/timing/eco.summary | tr -s ' ' | paste -sd ',')" \
	  || { echo "ECO did not repair the tightened constraints"; cat $(ECO_CASES_DIR)/timing/eco.summary; exit 1; }
	$(ECO_ENV) BUILD_DIR=$(ECO_CASES_DIR)/straps ECO_STRAPS=tests/cases/eco_straps.txt $(LAYOUT) flow/eco.tcl \
	  > $(ECO_CASES_DIR)/straps/eco.log 2>&1 || { tail -20 $(ECO_CASES_DIR)/straps/eco.log; exit 1; }
	@awk '/^power straps added/ {straps = $$4; vias = $$6} /^misses after/ {after = $$3} \
	  /^router markers/ {markers = $$3} END {exit !(straps > 0 && vias > 0 && after == 0 && markers == 0)}' \
	  $(ECO_CASES_DIR)/straps/eco.summary \
	  && echo "ECO drew and routed the strap list: $$(grep -E '^(power straps|nets rerouted|router markers)' \
	    $(ECO_CASES_DIR)/straps/eco.summary | tr -s ' ' | paste -sd ',')" \
	  || { echo "ECO did not draw and route the strap list"; cat $(ECO_CASES_DIR)/straps/eco.summary; exit 1; }

# Fillers and the routed DEF
$(BUILD)/finish.sha: private STAMP_EXTRA = threads=$(LAYOUT_THREADS)
$(BUILD)/finish.sha: $(BUILD)/eco.odb flow/finish.tcl $(BACKEND_COMMON) FORCE
	$(update_stamp)
$(BUILD)/final.def: $(BUILD)/finish.sha
	$(LAYOUT_ENV) $(LAYOUT) flow/finish.tcl > $(BUILD)/finish.log 2>&1 || { tail -20 $(BUILD)/finish.log; exit 1; }
	@! grep -E '$(LAYOUT_LOG_FAULTS)' $(BUILD)/finish.log

# GDS
$(BUILD)/gds.sha: $(BUILD)/final.def scripts/merge_gds.py FORCE
	$(update_stamp)
$(BUILD)/final.gds: $(BUILD)/gds.sha
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(BUILD)/final.def --top $(TOP) --out $@ > $(BUILD)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/gds.log; exit 1; }
	@tail -1 $(BUILD)/gds.log

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.def
gds: $(BUILD)/final.gds

# Hand-off views
# Timing views are written from a copy of the SDC without driving cells, which would
# otherwise count into every arc of the model.
$(BUILD)/views.sha: $(BUILD)/final.def flow/views.tcl $(SDC_FUNC) FORCE
	$(update_stamp)
$(VIEWS_DIR)/views.sdc: $(BUILD)/views.sha
	@mkdir -p $(@D)
	cat $(SDC_FUNC) | grep -v '^set_driving_cell' > $@
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/views.sdc
	$(LAYOUT_ENV) SDC=$< $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/views.log 2>&1 || { tail -20 $(VIEWS_DIR)/views.log; exit 1; }
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/views.sdc
	$(LAYOUT_ENV) SDC=$< VIEW_CORNER=$* $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }

views: $(BUILD)/final.gds $(VIEWS_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
	@ls $(BUILD)/final.gds $(BUILD)/final.v $(VIEWS_DIR)/$(TOP).* $(VIEWS_DIR)/$(TOP)_*.lib

# The whole sign-off on the routed layout at both grades, one after the other, each in a folder
# of its own. SIGNOFF_FLAGS=--record writes each run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff-full: $(BUILD)/final.def $(BUILD)/final.gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	signoff run $(SIGNOFF_CONFIG_1G) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/full_1g || status=1; \
	exit $$status

# Layout picture for the documents
picture: $(BUILD)/final.def
	python3 scripts/layout_picture.py --def $(BUILD)/final.def --out doc/layout.png

# Further draws of the sampled DRC deck on the final GDS, each in a folder of its own, and the
# number of the die's windows that the whole run and these draws have checked
DRC_SEEDS ?= 1 2 3 4 5 6
drc-sample: $(BUILD)/final.def $(BUILD)/final.gds
	@for seed in $(DRC_SEEDS); do \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only drc --seed $$seed --out build/signoff/drc_seed$$seed \
	    > build/signoff/drc_seed$$seed.log 2>&1 || { tail -5 build/signoff/drc_seed$$seed.log; exit 1; }; \
	  grep -E '^(PASS|FAIL) +drc' build/signoff/drc_seed$$seed.log | sed "s/^/seed $$seed: /"; \
	done
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --def $(BUILD)/final.def $(wildcard build/signoff/full/drc build/signoff/full_1g/drc) \
	  $(foreach seed,$(DRC_SEEDS),build/signoff/drc_seed$(seed)/drc)
