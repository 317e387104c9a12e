# Back end: clock tree, routing, finish, GDS, hand-off views and the full sign-off run
# Included from the Makefile after tools/tools.mk and the placement stages.

BACKEND_COMMON := flow/backend.tcl $(FLOW_COMMON)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SIGNOFF_THREADS ?= 8
VIEW_CORNERS := SS TT FF
VIEWS_DIR := $(BUILD)/views

.PHONY: cts route finish gds views signoff-full picture

# Clock tree
# LAYOUT_CTS_OPTIONS holds the tree builder's own options, from the tool settings.
$(BUILD)/cts.sha: STAMP_EXTRA = $(LAYOUT_CTS_OPTIONS)
$(BUILD)/cts.sha: $(BUILD)/place.odb flow/cts.tcl $(BACKEND_COMMON) FORCE
	$(update_stamp)
$(BUILD)/cts.odb: $(BUILD)/cts.sha
	$(LAYOUT_ENV) CTS_OPTIONS="$(LAYOUT_CTS_OPTIONS)" $(LAYOUT) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -20 $(BUILD)/cts.log; exit 1; }
	@! grep -E '$(LAYOUT_LOG_FAULTS)' $(BUILD)/cts.log
	@grep -E '^cts: (slow|fast|clk|rclk) ' $(BUILD)/cts.log

# Routing
$(BUILD)/route.sha: $(BUILD)/cts.odb flow/route.tcl $(BACKEND_COMMON) FORCE
	$(update_stamp)
$(BUILD)/route.odb: $(BUILD)/route.sha
	$(LAYOUT_ENV) $(LAYOUT) flow/route.tcl > $(BUILD)/route.log 2>&1 || { tail -20 $(BUILD)/route.log; exit 1; }
	@! grep -E '$(LAYOUT_LOG_FAULTS)' $(BUILD)/route.log
	@grep -E '^route: ' $(BUILD)/route.log

# Fillers and the routed DEF
$(BUILD)/finish.sha: $(BUILD)/route.odb flow/finish.tcl $(BACKEND_COMMON) FORCE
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
finish: $(BUILD)/final.def
gds: $(BUILD)/final.gds

# Hand-off views
# Timing views are written from a copy of the SDC without driving cells, which would
# otherwise count into every arc of the model.
$(BUILD)/views.sha: $(BUILD)/final.def flow/views.tcl $(SDC_FUNC) FORCE
	$(update_stamp)
$(VIEWS_DIR)/views.sdc: $(BUILD)/views.sha
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(SDC_FUNC) > $@
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/views.sdc
	$(LAYOUT_ENV) SDC=$< $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/views.log 2>&1 || { tail -20 $(VIEWS_DIR)/views.log; exit 1; }
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/views.sdc
	$(LAYOUT_ENV) SDC=$< VIEW_CORNER=$* $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }

views: $(BUILD)/final.gds $(VIEWS_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
	@ls $(BUILD)/final.gds $(BUILD)/final.v $(VIEWS_DIR)/$(TOP).* $(VIEWS_DIR)/$(TOP)_*.lib

# The whole sign-off on the routed layout, in a folder of its own
signoff-full: $(BUILD)/final.def $(BUILD)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/full

# Layout picture for the documents
picture: $(BUILD)/route.odb
	DEF=$(BUILD)/route.def IMAGE=doc/layout.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl
