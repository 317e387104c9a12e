# Metal-only changes on the spare cells of the base layout
# Included from the Makefile after flow/backend.mk. A change stands in a folder eco/NAME with its
# change file (change.txt), the name of its predecessor (predecessor: 'base' or an earlier
# change) and its sign-off configurations; make eco-change CHANGE=eco/NAME builds it into
# build/eco/NAME from its predecessor's final database.

.PHONY: eco-fingerprint eco-base eco-base-bad eco-change eco-configs check-eco-def check-eco-def-bad \
	eco-change-cases eco-chain-cases eco-windows eco-fingerprint-change eco-sources eco-synth eco-synth-equiv \
	eco-synth-equiv-bad eco-taps eco-taps-bad check-eco-configs check-eco-configs-bad signoff-change checks-change handoff-change eco-timing

CHANGE ?= eco/trial
CHANGE_NAME = $(notdir $(patsubst %/,%,$(CHANGE)))
CHANGE_OUT = build/eco/$(CHANGE_NAME)
CHANGE_PREDECESSOR = $(strip $(file < $(CHANGE)/predecessor))
CHANGE_START = $(if $(filter base,$(CHANGE_PREDECESSOR)),$(BUILD),build/eco/$(CHANGE_PREDECESSOR))

# Patched sources
# A functional change carries its RTL, testbench and specification changes as patches (*.patch
# in its folder, for patch -p1 from the project's root). They are applied, predecessors first,
# to copies in build/eco/NAME/src, and the committed files stay as they are.
CHANGE_CHAIN = $(shell c=$(CHANGE_NAME); chain=; while [ -n "$$c" ] && [ "$$c" != base ]; do \
  chain="$$c $$chain"; c=$$(cat eco/$$c/predecessor 2>/dev/null); done; echo $$chain)
CHANGE_PATCHES = $(foreach change,$(CHANGE_CHAIN),$(sort $(wildcard eco/$(change)/*.patch)))
CHANGE_SRC = $(CHANGE_OUT)/src
CHANGE_COPIED = rtl tb tests doc/interface.rst design.json design_1g.json
CHANGE_RTL_FILES = $(addprefix $(CHANGE_SRC)/,$(RTL_FILES))

eco-sources:
	@rm -rf $(CHANGE_SRC) && mkdir -p $(CHANGE_SRC)/doc
	@cp -r rtl tb tests design.json design_1g.json $(CHANGE_SRC)/ && cp doc/interface.rst $(CHANGE_SRC)/doc/
	@for patch in $(CHANGE_PATCHES); do \
	  patch -p1 -s -d $(CHANGE_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	  echo "applied $$patch"; done
	@find $(CHANGE_SRC) -name '*.orig' -delete
	python3 scripts/change_design.py --src $(CHANGE_SRC) --out $(CHANGE_OUT)

# Synthesis of the patched RTL, the netlist that sign-off's equivalence check takes for the
# change
$(CHANGE_OUT)/synth.sha: private STAMP_EXTRA = $(PARAMETERS) threads=$(SYNTH_THREADS)
$(CHANGE_OUT)/synth.sha: eco-sources FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(CHANGE_RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk; echo "$(STAMP_EXTRA)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(CHANGE_OUT)/synth/synth.v: $(CHANGE_OUT)/synth.sha
	@mkdir -p $(@D)
	$(SYNTHESIZE) $(CHANGE_OUT)/synth $(TOP) "$(SDC_FUNC)" $(SYNTH_THREADS) "$(PARAMETERS)" $(CHANGE_RTL_FILES) \
	  > $(CHANGE_OUT)/synth.log 2>&1 || { tail -20 $(CHANGE_OUT)/synth.log; exit 1; }
	python3 scripts/netlist_counts.py $@ | tail -2

eco-synth: $(CHANGE_OUT)/synth/synth.v

# The patched RTL's netlist against the base's synthesized netlist, before any mapping: with
# the ports that the change drives tied low in the patched netlist (CHANGE_NEW_OUTPUTS), the
# two must be equivalent, so that any other difference shows before the spares are mapped.
CHANGE_NEW_OUTPUTS = $(strip $(shell awk '$$1 == "drive" && $$2 == "port" {print $$3}' $(CHANGE)/change.txt 2>/dev/null))
CHANGE_EQUIV_ENV = TOP=$(TOP) EQUIV_THREADS=$(EQUIV_THREADS)

eco-synth-equiv: $(CHANGE_OUT)/synth/synth.v
	@test -n "$(CHANGE_NEW_OUTPUTS)" || { echo "$(CHANGE)/change.txt drives no port"; exit 1; }
	@mkdir -p $(CHANGE_OUT)/synth_equiv
	python3 scripts/tie_outputs.py --netlist $< --outputs $(CHANGE_NEW_OUTPUTS) --out $(CHANGE_OUT)/synth_equiv/tied.v
	$(CHANGE_EQUIV_ENV) $(EQUIVALENCE_NETLISTS) $(BUILD)/synth/synth.v $(CHANGE_OUT)/synth_equiv/tied.v \
	  $(CHANGE_OUT)/synth_equiv/work > $(CHANGE_OUT)/synth_equiv/equiv.log 2>&1 \
	  || { tail -20 $(CHANGE_OUT)/synth_equiv/equiv.log; exit 1; }
	@tail -1 $(CHANGE_OUT)/synth_equiv/equiv.log

# With the new output tied high instead, the netlists differ from the first cycle after reset,
# and the check must say so. Left untied, the difference needs a command accepted after the
# scoreboard's initialization, which the search took about 16 minutes to find.
eco-synth-equiv-bad: $(CHANGE_OUT)/synth/synth.v
	@test -n "$(CHANGE_NEW_OUTPUTS)" || { echo "$(CHANGE)/change.txt drives no port"; exit 1; }
	@mkdir -p $(CHANGE_OUT)/synth_equiv_bad
	python3 scripts/tie_outputs.py --netlist $< --outputs $(CHANGE_NEW_OUTPUTS) --value 1 --out $(CHANGE_OUT)/synth_equiv_bad/tied.v
	@if $(CHANGE_EQUIV_ENV) $(EQUIVALENCE_NETLISTS) $(BUILD)/synth/synth.v $(CHANGE_OUT)/synth_equiv_bad/tied.v \
	  $(CHANGE_OUT)/synth_equiv_bad/work > $(CHANGE_OUT)/synth_equiv_bad/equiv.log 2>&1; then \
	  echo "the equivalence check took the patched netlist with its new output tied high"; exit 1; \
	elif grep -q -E '$(EQUIVALENCE_DIFFERENT)' $(CHANGE_OUT)/synth_equiv_bad/equiv.log; then \
	  echo "the equivalence check found the output tied high different, as it must: $$(grep -m1 -E '$(EQUIVALENCE_DIFFERENT)' $(CHANGE_OUT)/synth_equiv_bad/equiv.log | cut -c1-200)"; \
	else tail -5 $(CHANGE_OUT)/synth_equiv_bad/equiv.log; echo "the equivalence check failed for another reason"; exit 1; fi

# Taps
# Nets of the start database that compute the terms listed in the change's targets.txt, with
# their drivers, fanout and places, and the spare groups nearest the places named there.
TAPS_NETLIST ?= $(CHANGE_START)/final.v
TAPS_DEF ?= $(CHANGE_START)/final.def

eco-taps:
	@mkdir -p $(CHANGE_OUT)
	python3 scripts/net_functions.py --netlist $(TAPS_NETLIST) --def $(TAPS_DEF) --targets $(CHANGE)/targets.txt \
	  > $(CHANGE_OUT)/taps.rpt
	@tail -1 $(CHANGE_OUT)/taps.rpt

# A target on a register that the netlist lacks must stop the search.
eco-taps-bad:
	@mkdir -p build/eco_cases/taps
	@if python3 scripts/net_functions.py --netlist $(TAPS_NETLIST) --targets tests/cases/taps_missing_register.txt \
	  > build/eco_cases/taps/missing.log 2>&1; then \
	  echo "the tap search took a target on a register that the netlist lacks"; exit 1; \
	elif grep -q 'which the netlist lacks' build/eco_cases/taps/missing.log; then \
	  echo "the tap search stopped, as it must: $$(tail -1 build/eco_cases/taps/missing.log)"; \
	else tail -5 build/eco_cases/taps/missing.log; echo "the tap search failed for another reason"; exit 1; fi

# Base fingerprint
# The base is rebuilt at the thread counts that the fingerprint records. ECO_BASE_REBUILD=0
# checks the base as it stands, without running make on it.
FINGERPRINT := eco/base/fingerprint.txt
BASE_SYNTH_THREADS = $(word 2,$(shell grep '^synth_threads ' $(FINGERPRINT)))
BASE_LAYOUT_THREADS = $(word 2,$(shell grep '^layout_threads ' $(FINGERPRINT)))
ECO_BASE_REBUILD ?= 1
FINGERPRINT_ARGS = --fingerprint $(FINGERPRINT) --versions '$(TOOL_VERSIONS)' --threads-pattern '$(LAYOUT_LOG_THREADS)'

eco-fingerprint: $(BUILD)/final.gds
	python3 scripts/base_fingerprint.py write --build $(BUILD) $(FINGERPRINT_ARGS) \
	  --synth-threads $(SYNTH_THREADS) --layout-threads $(LAYOUT_THREADS)

# A change's own fingerprint, written from its released build, fixes the layout that later
# changes start from. Its thread count is the one that the change stage was run with.
FINGERPRINT_TOOLS = --versions '$(TOOL_VERSIONS)' --threads-pattern '$(LAYOUT_LOG_THREADS)'
change_threads = $(or $(word 2,$(shell grep '^layout_threads ' $(1)/fingerprint.txt 2>/dev/null)),$(LAYOUT_THREADS))

eco-fingerprint-change:
	python3 scripts/base_fingerprint.py write --kind change --build $(CHANGE_OUT) --fingerprint $(CHANGE)/fingerprint.txt \
	  $(FINGERPRINT_TOOLS) --synth-threads $(BASE_SYNTH_THREADS) --layout-threads $(LAYOUT_THREADS)

eco-base:
	@test -n "$(BASE_LAYOUT_THREADS)" || { echo "$(FINGERPRINT) records no thread counts"; exit 1; }
ifeq ($(ECO_BASE_REBUILD),1)
	$(MAKE) gds SYNTH_THREADS=$(BASE_SYNTH_THREADS) LAYOUT_THREADS=$(BASE_LAYOUT_THREADS)
endif
	python3 scripts/base_fingerprint.py check --build $(BUILD) $(FINGERPRINT_ARGS) \
	  --synth-threads $(BASE_SYNTH_THREADS) --layout-threads $(BASE_LAYOUT_THREADS)

# A base laid out at another thread count must be rejected. The layout took the same result at
# 4 and 8 threads on this design, so the thread counts in the stage logs are what tells it apart.
BASE_OTHER_THREADS = $(if $(filter 4,$(BASE_LAYOUT_THREADS)),8,4)
BASE_OTHER_BUILD := build/base_threads$(BASE_OTHER_THREADS)
eco-base-bad:
	$(MAKE) gds BUILD=$(BASE_OTHER_BUILD) SYNTH_THREADS=$(BASE_SYNTH_THREADS) LAYOUT_THREADS=$(BASE_OTHER_THREADS)
	@if python3 scripts/base_fingerprint.py check --build $(BASE_OTHER_BUILD) $(FINGERPRINT_ARGS) \
	  --synth-threads $(BASE_SYNTH_THREADS) --layout-threads $(BASE_LAYOUT_THREADS) > $(BASE_OTHER_BUILD)/fingerprint.log 2>&1; \
	then cat $(BASE_OTHER_BUILD)/fingerprint.log; echo "the fingerprint check took a base laid out at $(BASE_OTHER_THREADS) threads"; exit 1; \
	elif grep -q 'layout threads' $(BASE_OTHER_BUILD)/fingerprint.log; then \
	  grep -E 'threads|hash|FAIL' $(BASE_OTHER_BUILD)/fingerprint.log; \
	  echo "the fingerprint check rejected the base laid out at $(BASE_OTHER_THREADS) threads, as it must"; \
	else cat $(BASE_OTHER_BUILD)/fingerprint.log; echo "the fingerprint check failed for another reason"; exit 1; fi

# The change
# LAYOUT_CHANGE_HOOKS and LAYOUT_CHANGE_ROUTE_OPTIONS hold the router's own checks and options,
# from the tool settings.
CHANGE_ENV = $(LAYOUT_ENV) CHANGE_HOOKS=$(LAYOUT_CHANGE_HOOKS) CHANGE_ROUTE_OPTIONS="$(LAYOUT_CHANGE_ROUTE_OPTIONS)"

eco-change: $(if $(filter base,$(file < $(CHANGE)/predecessor)),eco-base)
	@test -n "$(CHANGE_PREDECESSOR)" || { echo "$(CHANGE)/predecessor names no predecessor"; exit 1; }
	@if [ "$(CHANGE_PREDECESSOR)" != base ]; then \
	  $(MAKE) eco-change CHANGE=eco/$(CHANGE_PREDECESSOR) LAYOUT_THREADS=$(call change_threads,eco/$(CHANGE_PREDECESSOR)) \
	  && python3 scripts/base_fingerprint.py check --kind change --build $(CHANGE_START) \
	    --fingerprint eco/$(CHANGE_PREDECESSOR)/fingerprint.txt $(FINGERPRINT_TOOLS) \
	    --synth-threads $(BASE_SYNTH_THREADS) --layout-threads $(call change_threads,eco/$(CHANGE_PREDECESSOR)) \
	  || { echo "$(CHANGE_PREDECESSOR) is not the released $(CHANGE_PREDECESSOR), so $(CHANGE_NAME) cannot land on it"; exit 1; }; fi
	@mkdir -p $(CHANGE_OUT)
	@rm -f $(CHANGE_OUT)/final.* $(CHANGE_OUT)/nets.txt
	$(CHANGE_ENV) BUILD_DIR=$(CHANGE_OUT) CHANGE_NAME=$(CHANGE_NAME) CHANGE_FILE=$(CHANGE)/change.txt \
	  START_DB=$(CHANGE_START)/final.odb $(LAYOUT) flow/change.tcl > $(CHANGE_OUT)/change.log 2>&1 \
	  || { grep -E '^(Error|fault)' $(CHANGE_OUT)/change.log | tail -5; exit 1; }
	@! grep -E '$(LAYOUT_LOG_FAULTS)' $(CHANGE_OUT)/change.log
	@grep -E '^(result|spares used|nets rerouted|router markers|cells )' $(CHANGE_OUT)/change.summary
	$(MAKE) check-eco-def CHANGE=$(CHANGE) || { rm -f $(CHANGE_OUT)/final.*; exit 1; }
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(CHANGE_OUT)/final.def --top $(TOP) --out $(CHANGE_OUT)/final.gds \
	  > $(CHANGE_OUT)/gds.log 2>&1 || { tail -20 $(CHANGE_OUT)/gds.log; exit 1; }
	@tail -1 $(CHANGE_OUT)/gds.log

# Sign-off configurations of the change at each grade, written from the main ones
eco-configs:
	@for grade in "" _1g; do \
	  python3 scripts/change_config.py --main $(SIGNOFF_CONFIG:.toml=)$$grade.toml --change $(CHANGE) \
	    --start $(CHANGE_START)/final.def --out $(CHANGE)/$(TOP)$${grade}_$(CHANGE_NAME).toml || exit 1; \
	  signoff validate $(CHANGE)/$(TOP)$${grade}_$(CHANGE_NAME).toml || exit 1; \
	done

# DEF comparison with the predecessor
check-eco-def:
	python3 scripts/def_compare.py $(CHANGE_START)/final.def $(CHANGE_OUT)/final.def --nets $(CHANGE_OUT)/nets.txt \
	  --change-file $(CHANGE)/change.txt --max-nets $$(awk '$$1 == "bound" {print $$2}' $(CHANGE)/change.txt) \
	  --report $(CHANGE_OUT)/def_compare.rpt > $(CHANGE_OUT)/def_compare.log 2>&1 \
	  || { grep -E 'FAULT|def_compare' $(CHANGE_OUT)/def_compare.log | head -20; exit 1; }
	@tail -1 $(CHANGE_OUT)/def_compare.log

# The comparison must fail on a predecessor DEF in which one other net has moved: the first
# segment of the first routed net that touches no spare is shifted by one M3 track, and in a
# second copy that of the first clock net.
ECO_DEF_BAD := build/eco_cases/def_bad
check-eco-def-bad:
	@mkdir -p $(ECO_DEF_BAD)
	@for kind in signal clock; do \
	  awk -v kind=$$kind '/^NETS /{nets = 1} /^END NETS/{nets = 0} \
	    nets && /^ *- /{name = $$2; eligible = kind == "clock" ? /USE CLOCK/ : !/spare_/} \
	    nets && !done && eligible && $$1 == "+" && $$2 == "ROUTED" && $$4 == "(" {$$5 += 36; done = 1; \
	      print name > "/dev/stderr"; print "      " $$0; next} {print}' $(CHANGE_START)/final.def \
	    > $(ECO_DEF_BAD)/$$kind.def 2> $(ECO_DEF_BAD)/$$kind.net || exit 1; \
	  if python3 scripts/def_compare.py $(CHANGE_START)/final.def $(ECO_DEF_BAD)/$$kind.def \
	    > $(ECO_DEF_BAD)/$$kind.log 2>&1; then \
	    echo "def_compare passed a DEF with the $$kind net $$(cat $(ECO_DEF_BAD)/$$kind.net) moved"; exit 1; \
	  elif grep -q "FAULT $$([ $$kind = clock ] && echo clock\ net || echo net) $$(cat $(ECO_DEF_BAD)/$$kind.net) " $(ECO_DEF_BAD)/$$kind.log; then \
	    echo "def_compare rejected the moved $$kind net, as it must: $$(grep FAULT $(ECO_DEF_BAD)/$$kind.log | paste -sd ';')"; \
	  else cat $(ECO_DEF_BAD)/$$kind.log; echo "def_compare failed for another reason"; exit 1; fi; \
	done

# DRC windows in which the change's rerouted nets have other wiring than before, and which of
# them the change's sign-off runs and seeded draws (CHANGE_DRC_RUNS, drc folders) have checked
CHANGE_DRC_RUNS ?= $(wildcard build/signoff/$(CHANGE_NAME)*/drc)
eco-windows:
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --def $(CHANGE_OUT)/final.def --nets $(CHANGE_OUT)/nets.txt \
	  --start-def $(CHANGE_START)/final.def $(CHANGE_DRC_RUNS)

# Bad changes from tests/cases on the base; each must stop the stage with its own message. The
# router is stopped before its first pass in the marker case, and the other nets' wires are left
# free in the neighbour case, so that the stage's own checks are seen to catch what the router
# would otherwise leave. The same heavy change, held as usual, must pass.
ECO_CASES := build/eco_cases

# Case name, change file, extra settings, expected message, start build (the base if empty)
define change_case
	@mkdir -p $(ECO_CASES)/$(1) && touch $(ECO_CASES)/$(1)/stop
	@if env $(CHANGE_ENV) $(3) BUILD_DIR=$(ECO_CASES)/$(1) CHANGE_NAME=$(1) CHANGE_FILE=tests/cases/change_$(2).txt \
	  START_DB=$(or $(5),$(BUILD))/final.odb $(LAYOUT) flow/change.tcl > $(ECO_CASES)/$(1)/change.log 2>&1; then \
	  echo "the change stage took the bad change $(1)"; exit 1; \
	elif grep -q '$(4)' $(ECO_CASES)/$(1)/change.log; then \
	  echo "$(1): stopped, as it must: $$(grep -m1 -o 'change $(1): .*' $(ECO_CASES)/$(1)/change.log | cut -c1-150)"; \
	else tail -5 $(ECO_CASES)/$(1)/change.log; echo "$(1): the stage failed for another reason"; exit 1; fi
endef

eco-change-cases: eco-base
	$(call change_case,not_spare,not_spare,,which is not a spare cell)
	$(call change_case,taken_spare,taken_spare,,which is taken)
	$(call change_case,unknown_name,unknown_name,,which is no cell of the design)
	$(call change_case,router_marker,router_marker,\
	  CHANGE_ROUTE_OPTIONS="$(LAYOUT_CHANGE_ROUTE_OPTIONS) $(LAYOUT_ROUTE_STOP_OPTION) $(ECO_CASES)/router_marker/stop",\
	  the router left)
	$(call change_case,neighbour,channel_heavy,CHANGE_HOLD_WIRES=0,nets outside the change have other wiring)
	$(call change_case,missing_net,missing_net,,which the base lacks)
	$(call change_case,flop_clock,flop_clock,,names the clock pin of spare flop)
	$(call change_case,flop_scan,flop_scan,,a scan pin)
	$(call change_case,port_logic,port_logic,,which the base drives from logic)
	@mkdir -p $(ECO_CASES)/channel_heavy
	@env $(CHANGE_ENV) BUILD_DIR=$(ECO_CASES)/channel_heavy CHANGE_NAME=channel_heavy \
	  CHANGE_FILE=tests/cases/change_channel_heavy.txt START_DB=$(BUILD)/final.odb $(LAYOUT) flow/change.tcl \
	  > $(ECO_CASES)/channel_heavy/change.log 2>&1 \
	  || { grep -E '^(Error|fault)' $(ECO_CASES)/channel_heavy/change.log; echo "channel_heavy: the held route failed"; exit 1; }
	@echo "channel_heavy: routed with the other nets held: $$(grep -E '^(nets rerouted|router markers|other nets rewired)' \
	  $(ECO_CASES)/channel_heavy/change.summary | tr -s ' ' | paste -sd ',')"

# The chain on range_error: a change naming a spare that range_error took must stop, and
# range_error's fingerprint must reject another layout (the neutral change built on it).
eco-chain-cases:
	$(MAKE) eco-change CHANGE=eco/range_pair
	$(call change_case,range_taken,range_taken,,which is taken,build/eco/range_error)
	@if python3 scripts/base_fingerprint.py check --kind change --build build/eco/range_pair \
	  --fingerprint eco/range_error/fingerprint.txt $(FINGERPRINT_TOOLS) --synth-threads $(BASE_SYNTH_THREADS) \
	  --layout-threads $(call change_threads,eco/range_error) > $(ECO_CASES)/range_fingerprint.log 2>&1; then \
	  echo "range_error's fingerprint took the layout of range_pair"; exit 1; \
	elif grep -q 'hash differs' $(ECO_CASES)/range_fingerprint.log; then \
	  echo "range_error's fingerprint rejected the layout of range_pair, as it must: $$(grep -c 'hash differs' $(ECO_CASES)/range_fingerprint.log) hashes differ"; \
	else cat $(ECO_CASES)/range_fingerprint.log; echo "the fingerprint check failed for another reason"; exit 1; fi

# The committed configurations of each signed-off change must equal fresh ones, written from the
# main configurations as they are now. The bad case changes one line of a copy.
ECO_SIGNED_CHANGES := eco/trial eco/range_error
check-eco-configs:
	@for change in $(ECO_SIGNED_CHANGES); do for grade in "" _1g; do \
	  predecessor=$$(cat $$change/predecessor); \
	  start=$$([ "$$predecessor" = base ] && echo $(BUILD) || echo build/eco/$$predecessor)/final.def; \
	  python3 scripts/change_config.py --check --main $(SIGNOFF_CONFIG:.toml=)$$grade.toml --change $$change \
	    --start $$start --out $$change/$(TOP)$${grade}_$$(basename $$change).toml || exit 1; \
	done; done

check-eco-configs-bad:
	@mkdir -p $(ECO_CASES)/configs
	@sed 's/^max = 0$$/max = 1/' eco/range_error/$(TOP)_range_error.toml > $(ECO_CASES)/configs/$(TOP)_range_error.toml
	@if python3 scripts/change_config.py --check --main $(SIGNOFF_CONFIG) --change eco/range_error \
	  --start $(BUILD)/final.def --out $(ECO_CASES)/configs/$(TOP)_range_error.toml > $(ECO_CASES)/configs/check.log 2>&1; then \
	  echo "the configuration check took a copy with a goal loosened"; exit 1; \
	elif grep -q 'differs from a fresh configuration' $(ECO_CASES)/configs/check.log; then \
	  echo "the configuration check rejected the copy with a goal loosened, as it must: $$(cut -c1-160 $(ECO_CASES)/configs/check.log)"; \
	else cat $(ECO_CASES)/configs/check.log; echo "the configuration check failed for another reason"; exit 1; fi

# The released change: built on the base, its patched RTL synthesized, and signed off at both
# grades, each in a folder of its own. It waits for the base's layout, so that make -j2 signoff
# runs it beside the base's sign-off.
RELEASE_CHANGE := eco/range_error
RELEASE_CHANGE_NAME := $(notdir $(RELEASE_CHANGE))

signoff-change: $(BUILD)/final.def $(BUILD)/final.gds
	$(MAKE) eco-change CHANGE=$(RELEASE_CHANGE)
	$(MAKE) eco-synth CHANGE=$(RELEASE_CHANGE) SYNTH_THREADS=$(BASE_SYNTH_THREADS)
	@status=0; \
	signoff run $(RELEASE_CHANGE)/$(TOP)_$(RELEASE_CHANGE_NAME).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/$(RELEASE_CHANGE_NAME) || status=1; \
	signoff run $(RELEASE_CHANGE)/$(TOP)_1g_$(RELEASE_CHANGE_NAME).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/$(RELEASE_CHANGE_NAME)_1g || status=1; \
	exit $$status

# The own checks on the released change's layout: scan, MBIST, unknown outputs, skew, cell mix,
# IR maps and power, with the change's netlist and database
CHANGE_CHECK_VARS = CHECK_BUILD=build/checks_$(RELEASE_CHANGE_NAME) \
  SCAN_NETLIST=build/eco/$(RELEASE_CHANGE_NAME)/final.v MBIST_NETLIST=build/eco/$(RELEASE_CHANGE_NAME)/final.v \
  XCHECK_NETLIST=build/eco/$(RELEASE_CHANGE_NAME)/synth/synth.v XCHECK_FINAL_NETLIST=build/eco/$(RELEASE_CHANGE_NAME)/final.v \
  SKEW_DB=build/eco/$(RELEASE_CHANGE_NAME)/final.odb CELL_MIX_DEF=build/eco/$(RELEASE_CHANGE_NAME)/final.def \
  IR_RUN=build/signoff/$(RELEASE_CHANGE_NAME)_1g IR_DEF=build/eco/$(RELEASE_CHANGE_NAME)/final.def \
  POWER_DB=build/eco/$(RELEASE_CHANGE_NAME)/final.odb RTL_FILES="$(addprefix build/eco/$(RELEASE_CHANGE_NAME)/src/,$(RTL_FILES))"

checks-change:
	$(MAKE) -k check-scan check-mbist check-xcheck check-skew check-cell-mix check-ir-maps check-power check-power-1g \
	  $(CHANGE_CHECK_VARS)

# Hand-off from the released change's layout: the hand-off flow on a folder that links the
# change's final files and the base's chain list, with those files taken as built, and the
# change's 1 GHz sign-off as the run that priced its power and IR
CHANGE_HANDOFF_BUILD := build/handoff_$(RELEASE_CHANGE_NAME)
CHANGE_HANDOFF_FILES := final.def final.odb final.v final.gds

handoff-change:
	@mkdir -p $(CHANGE_HANDOFF_BUILD)
	@for file in $(CHANGE_HANDOFF_FILES); do ln -sfn $(abspath build/eco/$(RELEASE_CHANGE_NAME))/$$file $(CHANGE_HANDOFF_BUILD)/$$file; done
	@ln -sfn $(abspath $(BUILD))/scan_chains.txt $(CHANGE_HANDOFF_BUILD)/scan_chains.txt
	$(MAKE) handoff BUILD=$(CHANGE_HANDOFF_BUILD) HANDOFF_SIGNOFF=build/signoff/$(RELEASE_CHANGE_NAME)_1g \
	  $(foreach file,$(CHANGE_HANDOFF_FILES),-o $(CHANGE_HANDOFF_BUILD)/$(file))

# Paths through the change's spares in every mode at both grades, on the change's extraction
CHANGE_TIMING_MODES := func:constraints/func.sdc mbist:constraints/mbist.sdc shift:constraints/shift.sdc

eco-timing:
	@rm -f $(CHANGE_OUT)/timing.rpt
	@for grade in 900 1g; do for entry in $(CHANGE_TIMING_MODES); do \
	  mode=$${entry%%:*}; sdc=$${entry#*:}; \
	  grade_sdc=$$([ $$mode = shift ] || echo constraints/grade_$$grade.sdc); \
	  env $(LAYOUT_ENV) SDC="$$grade_sdc $$sdc" CHANGE_DB=$(CHANGE_OUT)/final.odb CHANGE_SPEF=$(CHANGE_OUT)/change.spef \
	    CHANGE_FILE=$(CHANGE)/change.txt TIMING_LABEL="$$grade $$mode" $(LAYOUT) flow/change_timing.tcl \
	    > $(CHANGE_OUT)/timing_$${grade}_$$mode.log 2>&1 || { tail -5 $(CHANGE_OUT)/timing_$${grade}_$$mode.log; exit 1; }; \
	  sed -n '/^change timing:/,$$p' $(CHANGE_OUT)/timing_$${grade}_$$mode.log >> $(CHANGE_OUT)/timing.rpt; \
	done; done
	@! grep -E ' -[0-9]+\.[0-9] ' $(CHANGE_OUT)/timing.rpt || { echo "a path through the change misses"; exit 1; }
	@cat $(CHANGE_OUT)/timing.rpt
