# Hand-off to chip integration: the routed block, its views, the virus activity and the IR maps
# in one folder with a manifest. Included from the Makefile after flow/backend.mk.

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_MODES := func shift mbist
# Shift runs at 10 ns in both grades, so only these modes get a 900 MHz file
HANDOFF_MODES_900 := func mbist
# Largest difference between a port path's slack through a Liberty view and in flat timing (ps)
HANDOFF_PORT_TOLERANCE := 5
# Sign-off run whose power and IR checks priced this layout: the whole run where there is one,
# else a run of those two checks alone. The manifest refuses a run that read another DEF.
HANDOFF_SIGNOFF ?= $(if $(wildcard build/signoff/full_1g/report.json),build/signoff/full_1g,build/signoff/$(TOP).handoff)

.PHONY: handoff handoff-checks-bad

# Mode constraints, resolved on the routed clock tree
$(VIEWS_DIR)/$(TOP)_%.sdc: constraints/%.sdc $(BUILD)/views.sha
	@mkdir -p $(@D)
	$(LAYOUT_ENV) SDC="$(if $(filter shift,$*),,$(SDC_GRADE) )$<" VIEW_MODE=$* $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }

# Each corner's SPEF is written in the session of its Liberty view.
$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/$(TOP)_%.lib
	@test -s $@ || { echo "$@ was not written with $<"; exit 1; }

# Port paths, flat and through each view
PORT_TIMING_ENV = THREADS=$(LAYOUT_THREADS) PORT_DB=$(BUILD)/final.odb PORT_NETLIST=$(BUILD)/final.v \
  PORT_SDC=$(VIEWS_DIR)/views.sdc PORT_WORK=$(HANDOFF_WORK)

$(HANDOFF_WORK)/ports_flat_%.txt: $(VIEWS_DIR)/$(TOP)_%.spef scripts/port_timing.tcl
	@mkdir -p $(@D)
	$(PORT_TIMING_ENV) PORT_VIEW=flat PORT_CORNER=$* PORT_SPEF=$< $(LAYOUT) scripts/port_timing.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	@grep -E '^(ports|clock): ' $@.log > $@

$(HANDOFF_WORK)/ports_view_%.txt: $(VIEWS_DIR)/$(TOP)_%.lib scripts/port_timing.tcl
	@mkdir -p $(@D)
	$(PORT_TIMING_ENV) PORT_VIEW=liberty PORT_CORNER=$* PORT_LIB=$< $(LAYOUT) scripts/port_timing.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	@grep -E '^(ports|clock): ' $@.log > $@

PORT_PAIRS = $(foreach corner,$(VIEW_CORNERS),--pair $(HANDOFF_WORK)/ports_flat_$(corner).txt $(HANDOFF_WORK)/ports_view_$(corner).txt)

# The same views read at the 900 MHz grade, whose constraints time the same layout
HANDOFF_WORK_900 := $(HANDOFF_WORK)/900

$(VIEWS_DIR)/views_900.sdc: $(BUILD)/views.sha constraints/grade_900.sdc
	@mkdir -p $(@D)
	cat constraints/grade_900.sdc constraints/func.sdc | grep -v '^set_driving_cell' > $@

$(HANDOFF_WORK_900)/ports_flat_%.txt: $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_DIR)/views_900.sdc scripts/port_timing.tcl
	@mkdir -p $(@D)
	$(PORT_TIMING_ENV) PORT_SDC=$(VIEWS_DIR)/views_900.sdc PORT_WORK=$(HANDOFF_WORK_900) PORT_VIEW=flat PORT_CORNER=$* \
	  PORT_SPEF=$< $(LAYOUT) scripts/port_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep -E '^(ports|clock): ' $@.log > $@

$(HANDOFF_WORK_900)/ports_view_%.txt: $(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/views_900.sdc scripts/port_timing.tcl
	@mkdir -p $(@D)
	$(PORT_TIMING_ENV) PORT_SDC=$(VIEWS_DIR)/views_900.sdc PORT_WORK=$(HANDOFF_WORK_900) PORT_VIEW=liberty PORT_CORNER=$* \
	  PORT_LIB=$< $(LAYOUT) scripts/port_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep -E '^(ports|clock): ' $@.log > $@

PORT_PAIRS_900 = $(foreach corner,$(VIEW_CORNERS),--pair $(HANDOFF_WORK_900)/ports_flat_$(corner).txt \
  $(HANDOFF_WORK_900)/ports_view_$(corner).txt)

$(HANDOFF_WORK_900)/ports.result: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK_900)/ports_flat_$(corner).txt \
  $(HANDOFF_WORK_900)/ports_view_$(corner).txt) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py ports $(PORT_PAIRS_900) --tolerance $(HANDOFF_PORT_TOLERANCE) \
	  --table $(HANDOFF_WORK_900)/port_timing.txt --result $@

# Mode constraints of the 900 MHz grade
$(VIEWS_DIR)/$(TOP)_%_900.sdc: constraints/%.sdc constraints/grade_900.sdc $(BUILD)/views.sha
	@mkdir -p $(@D)
	$(LAYOUT_ENV) SDC="constraints/grade_900.sdc $<" VIEW_MODE=$*_900 $(LAYOUT) flow/views.tcl \
	  > $(VIEWS_DIR)/views_$*_900.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$*_900.log; exit 1; }

$(HANDOFF_WORK)/ports.result: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/ports_flat_$(corner).txt \
  $(HANDOFF_WORK)/ports_view_$(corner).txt) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py ports $(PORT_PAIRS) --tolerance $(HANDOFF_PORT_TOLERANCE) \
	  --table $(HANDOFF_WORK)/port_timing.txt --result $@

# LEF abstract against the routed DEF
$(HANDOFF_WORK)/lef.result: $(VIEWS_DIR)/$(TOP).lef $(BUILD)/final.def scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py lef --lef $< --def $(BUILD)/final.def --result $@

# Power and IR checks of sign-off, run here only where no run exists. The IR drop is judged by
# sign-off and its open items, so a drop over the limit does not stop the hand-off.
$(HANDOFF_SIGNOFF)/report.json: | $(BUILD)/final.def $(BUILD)/final.gds
	signoff run $(SIGNOFF_CONFIG_1G) -j $(SIGNOFF_THREADS) --only power,ir --out $(HANDOFF_SIGNOFF) || test -f $@

$(HANDOFF_WORK)/ir_maps.result: $(HANDOFF_SIGNOFF)/report.json $(BUILD)/final.def scripts/ir_maps.py
	python3 scripts/ir_maps.py --ir-dir $(HANDOFF_SIGNOFF)/ir --def $(BUILD)/final.def --config $(SIGNOFF_CONFIG) \
	  --out $(HANDOFF_WORK)/ir_maps --result $@

# The folder and its manifest
# Each file is listed by stage, source and name in the folder.
HANDOFF_CONTENTS = \
  gds $(BUILD)/final.gds $(TOP).gds \
  finish $(BUILD)/final.odb $(TOP).odb \
  finish $(BUILD)/final.def $(TOP).def \
  finish $(BUILD)/final.v $(TOP).v \
  place $(BUILD)/scan_chains.txt $(TOP)_scan_chains.txt \
  abstract $(VIEWS_DIR)/$(TOP).lef $(TOP).lef \
  $(foreach corner,$(VIEW_CORNERS),liberty $(VIEWS_DIR)/$(TOP)_$(corner).lib $(TOP)_$(corner).lib) \
  $(foreach corner,$(VIEW_CORNERS),spef $(VIEWS_DIR)/$(TOP)_$(corner).spef $(TOP)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),sdc $(VIEWS_DIR)/$(TOP)_$(mode).sdc $(TOP)_$(mode).sdc) \
  $(foreach mode,$(HANDOFF_MODES_900),sdc $(VIEWS_DIR)/$(TOP)_$(mode)_900.sdc $(TOP)_$(mode)_900.sdc) \
  power $(HANDOFF_SIGNOFF)/activity/activity.tcl $(TOP)_virus_activity.tcl \
  ir $(HANDOFF_WORK)/ir_maps/ir_VDD.png $(TOP)_ir_VDD.png \
  ir $(HANDOFF_WORK)/ir_maps/ir_VSS.png $(TOP)_ir_VSS.png \
  ports $(HANDOFF_WORK)/port_timing.txt $(TOP)_port_timing.txt \
  ports $(HANDOFF_WORK_900)/port_timing.txt $(TOP)_port_timing_900.txt
HANDOFF_CHECKS = $(HANDOFF_WORK)/lef.result $(HANDOFF_WORK)/ports.result $(HANDOFF_WORK_900)/ports.result \
  $(HANDOFF_WORK)/ir_maps.result

$(HANDOFF_DIR)/MANIFEST.txt: $(BUILD)/final.gds $(BUILD)/final.def $(VIEWS_DIR)/$(TOP).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc) \
  $(foreach mode,$(HANDOFF_MODES_900),$(VIEWS_DIR)/$(TOP)_$(mode)_900.sdc) $(HANDOFF_CHECKS) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py write --out $(HANDOFF_DIR) --top $(TOP) --def $(BUILD)/final.def \
	  --signoff-run $(HANDOFF_SIGNOFF) --checks $(HANDOFF_CHECKS) --files $(HANDOFF_CONTENTS)

handoff: $(HANDOFF_DIR)/MANIFEST.txt handoff-checks-bad
	@sed '/^file /,$$d' $<

# The checks must reject an abstract without supply pins, and a view timed against another corner.
handoff-checks-bad: $(BUILD)/final.def $(HANDOFF_WORK)/ports_flat_FF.txt $(HANDOFF_WORK)/ports_view_SS.txt
	@python3 scripts/handoff_manifest.py lef --lef tests/cases/handoff_no_supply_pins.lef --def $(BUILD)/final.def \
	  --result $(HANDOFF_WORK)/lef_bad.result > /dev/null || true
	@grep -q '^FAIL LEF abstract: .*VDD has no M8 or M9 shape as a pin' $(HANDOFF_WORK)/lef_bad.result \
	  && echo "LEF check rejected the abstract without supply pins" \
	  || { echo "LEF check did not reject the abstract without supply pins: $$(cat $(HANDOFF_WORK)/lef_bad.result)"; exit 1; }
	@python3 scripts/handoff_manifest.py ports --pair $(HANDOFF_WORK)/ports_flat_FF.txt $(HANDOFF_WORK)/ports_view_SS.txt \
	  --tolerance $(HANDOFF_PORT_TOLERANCE) --result $(HANDOFF_WORK)/ports_bad.result > /dev/null || true
	@grep -q '^FAIL port timing: .* in the SS view differs from flat timing at FF' $(HANDOFF_WORK)/ports_bad.result \
	  && echo "port timing check rejected the SS view against FF flat timing" \
	  || { echo "port timing check did not reject the SS view against FF flat timing: $$(cat $(HANDOFF_WORK)/ports_bad.result)"; exit 1; }
