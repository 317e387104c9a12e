# The project's own checks of what sign-off does not measure

CHECK_BUILD ?= build/checks
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS := $(CHECK_BUILD)/cells/asap7_cells.v
SIM_MODELS := $(SIM_CELLS) tb/models/fakeram_256x64.sv tb/models/fakeram7_64x28.sv
BENCH_FILES := tb/journal_model.sv tb/bench_traffic.sv tb/tb_piculet_cgj.sv
CHECK_SIM_ENV = SIM_RUN="$(SIM_RUN)" SIMULATE="$(SIMULATE)" SIM_THREADS=$(CHECK_THREADS)
CHECK_LAYOUT_ENV = LAYOUT="$(LAYOUT)"
CHECK_THREADS ?= 4
comma := ,

# Inputs, by default from the final layout; any can be pointed at an earlier stage
SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
MBIST_NETLIST ?= $(BUILD)/final.v
XCHECK_NETLIST ?= $(BUILD)/synth/synth.v
XCHECK_FINAL_NETLIST ?= $(BUILD)/final.v
SKEW_DB ?= $(BUILD)/final.odb
SKEW_CASE_DB ?= $(BUILD)/cts.odb
CELL_MIX_DEF ?= $(BUILD)/final.def
IR_RUN ?= build/signoff/full
IR_DEF ?= $(BUILD)/final.def
POWER_DB ?= $(BUILD)/final.odb
BOUNDS_DB ?= $(BUILD)/place.odb
SPARES_DEF ?= $(BUILD)/final.def
# On a layout with its clock tree, each spare flop's clock is traced back to the port
SPARES_ROUTED ?= --routed

.PHONY: clock-slack gate-timing path-classes checks checks-bad check-scan check-scan-bad check-mbist check-mbist-bad check-xcheck check-xcheck-rtl \
	check-xcheck-synth check-xcheck-final check-xcheck-bad check-skew check-skew-bad check-cell-mix \
	check-cell-mix-bad check-ir-maps check-ir-maps-bad check-power check-power-bad power-split power-split-bad \
	check-bounds check-bounds-bad check-power-1g check-power-1g-bad mbist-power-1g-bad power-grade-bad power-split-1g \
	power-split-1g-bad power-split-config-bad check-spares check-spares-bad

# Each check writes one PASS or FAIL line to $(CHECK_BUILD)/NAME.result. Each *-bad target
# passes only if its check rejects a bad input for the expected reason.
checks: check-scan check-mbist check-xcheck check-skew check-cell-mix check-ir-maps check-power check-power-1g check-bounds \
	check-spares
checks-bad: check-scan-bad check-mbist-bad check-xcheck-bad check-skew-bad check-cell-mix-bad check-ir-maps-bad \
	check-power-bad check-power-1g-bad check-bounds-bad check-spares-bad

# Kit cell models for simulation
# Run-time copies for every threshold flavour. Flop outputs get 1 ps, so that a flop behind a
# zero-delay clock tree or clock gate cannot take the new value of the flop before it.
$(SIM_CELLS): $(wildcard $(KIT_CELL_MODELS)/*.v)
	@mkdir -p $(@D)
	@: > $@.new
	@for vt in R L SL; do \
	  for file in $(KIT_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v $(KIT_CELL_MODELS)/empty.v; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's|^`timescale 1ns/10ps|`timescale 1ns/1ps|' \
	      -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.001 (\2, \3);/' $$file >> $@.new || exit 1; \
	  done; \
	done
	@test $$(grep -c 'buf #0.001' $@.new) -gt 0 || { echo "no flop output found in the kit's cell models"; exit 1; }
	@mv $@.new $@

# Scan shift through every chain
SCAN_ARGS = --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --models $(SIM_MODELS)

check-scan: $(SIM_CELLS)
	$(CHECK_SIM_ENV) python3 scripts/sim_checks.py scan $(SCAN_ARGS) --work $(CHECK_BUILD)/scan \
	  --result $(CHECK_BUILD)/scan.result

# Bad case NAME, planted in a copy of the netlist, and the start of the result line that it must give
define scan_bad_case
@$(CHECK_SIM_ENV) python3 scripts/sim_checks.py scan $(SCAN_ARGS) --fault tests/cases/scan_$(1).txt \
  --work $(CHECK_BUILD)/scan_$(1) --result $(CHECK_BUILD)/scan_$(1).result > $(CHECK_BUILD)/scan_$(1).log 2>&1 || true
@grep -q '^FAIL scan shift: $(2)' $(CHECK_BUILD)/scan_$(1).result \
  && echo "scan shift check rejected the $(1) case: $$(cat $(CHECK_BUILD)/scan_$(1).result)" \
  || { echo "scan shift check did not reject the $(1) case: $$(cat $(CHECK_BUILD)/scan_$(1).result)"; exit 1; }
endef

check-scan-bad: $(SIM_CELLS)
	$(call scan_bad_case,cut,1 of 16 chains do not shift (chain 7 shows no chain.s pattern at any lag))
	$(call scan_bad_case,swap,2 of 16 .*chain 0 carries the pattern of chain 1 .*chain 1 carries the pattern of chain 0 )
	$(call scan_bad_case,invert,1 of 16 chains do not shift (chain 11 shows its pattern at its length$(comma) inverted))

# Memory BIST of every macro: one run without a fault, and one with a stuck cell in each macro
check-mbist: $(SIM_CELLS)
	$(CHECK_SIM_ENV) python3 scripts/sim_checks.py mbist --netlist $(MBIST_NETLIST) --models $(SIM_MODELS) \
	  --jobs $(CHECK_THREADS) --work $(CHECK_BUILD)/mbist --result $(CHECK_BUILD)/mbist.result

check-mbist-bad: $(SIM_CELLS)
	@$(CHECK_SIM_ENV) python3 scripts/sim_checks.py mbist --netlist $(MBIST_NETLIST) --cut tests/cases/mbist_fail_cut.txt \
	  --models $(SIM_MODELS) --jobs $(CHECK_THREADS) --work $(CHECK_BUILD)/mbist_bad \
	  --result $(CHECK_BUILD)/mbist_bad.result > $(CHECK_BUILD)/mbist_bad.log 2>&1 || true
	@grep -q '^FAIL MBIST: 1 of 15 runs wrong: fault in scoreboard way 5: .*mbist_fail 00000000000000, expected' \
	  $(CHECK_BUILD)/mbist_bad.result \
	  && echo "MBIST check rejected the cut fail output: $$(cat $(CHECK_BUILD)/mbist_bad.result)" \
	  || { echo "MBIST check did not reject the cut fail output: $$(cat $(CHECK_BUILD)/mbist_bad.result)"; exit 1; }

# Four-state run: no control output unknown after reset
check-xcheck: check-xcheck-rtl check-xcheck-synth check-xcheck-final

check-xcheck-rtl: $(SIM_CELLS)
	$(CHECK_SIM_ENV) python3 scripts/sim_checks.py xcheck --name RTL --sources $(RTL_FILES) --models $(SIM_MODELS) \
	  --work $(CHECK_BUILD)/xcheck_rtl --result $(CHECK_BUILD)/xcheck_rtl.result

check-xcheck-synth: $(SIM_CELLS)
	$(CHECK_SIM_ENV) python3 scripts/sim_checks.py xcheck --name "synthesized netlist" --sources $(XCHECK_NETLIST) \
	  --models $(SIM_MODELS) --work $(CHECK_BUILD)/xcheck_synth --result $(CHECK_BUILD)/xcheck_synth.result

check-xcheck-final: $(SIM_CELLS)
	$(CHECK_SIM_ENV) python3 scripts/sim_checks.py xcheck --name "final netlist" --sources $(XCHECK_FINAL_NETLIST) \
	  --models $(SIM_MODELS) --work $(CHECK_BUILD)/xcheck_final --result $(CHECK_BUILD)/xcheck_final.result

check-xcheck-bad: $(SIM_CELLS)
	@mkdir -p $(CHECK_BUILD)
	@$(CHECK_SIM_ENV) python3 scripts/sim_checks.py xcheck --name "RTL without one reset" --sources $(RTL_FILES) \
	  --patch tests/cases/xcheck_no_reset.patch --models $(SIM_MODELS) --work $(CHECK_BUILD)/xcheck_bad \
	  --result $(CHECK_BUILD)/xcheck_bad.result > $(CHECK_BUILD)/xcheck_bad.log 2>&1 || true
	@grep -q 'unknown control output samples' $(CHECK_BUILD)/xcheck_bad.result \
	  && echo "four-state check rejected the missing reset: $$(cat $(CHECK_BUILD)/xcheck_bad.result)" \
	  || { echo "four-state check did not reject the missing reset: $$(cat $(CHECK_BUILD)/xcheck_bad.result)"; exit 1; }

# Clock skew at flops at every corner
check-skew:
	$(CHECK_LAYOUT_ENV) python3 scripts/clock_skew.py --db $(SKEW_DB) --threads $(CHECK_THREADS) \
	  --work $(CHECK_BUILD)/skew --result $(CHECK_BUILD)/skew.result

check-skew-bad:
	@mkdir -p $(CHECK_BUILD)/skew_bad
	@test -f $(SKEW_CASE_DB) || { echo "no clock-tree database $(SKEW_CASE_DB) to build the skewed case from"; exit 1; }
	@SKEW_DB=$(SKEW_CASE_DB) SKEW_CASE=tests/cases/skewed_clock_pin.txt SKEW_OUT=$(CHECK_BUILD)/skew_bad/skewed.odb \
	  $(LAYOUT) scripts/skew_case.tcl > $(CHECK_BUILD)/skew_bad/case.log 2>&1 \
	  || { tail -5 $(CHECK_BUILD)/skew_bad/case.log; exit 1; }
	@$(CHECK_LAYOUT_ENV) python3 scripts/clock_skew.py --db $(CHECK_BUILD)/skew_bad/skewed.odb --threads $(CHECK_THREADS) \
	  --work $(CHECK_BUILD)/skew_bad --result $(CHECK_BUILD)/skew_bad.result > $(CHECK_BUILD)/skew_bad.log 2>&1 || true
	@grep -q '^FAIL clk skew at flops: [0-9.]* ps slow' $(CHECK_BUILD)/skew_bad.result \
	  && echo "skew check rejected the skewed clock pin: $$(cat $(CHECK_BUILD)/skew_bad.result)" \
	  || { echo "skew check did not reject the skewed clock pin: $$(cat $(CHECK_BUILD)/skew_bad.result)"; exit 1; }

# SLVT share and core utilization
check-cell-mix:
	python3 scripts/cell_mix.py --def $(CELL_MIX_DEF) --result $(CHECK_BUILD)/cell_mix.result

check-cell-mix-bad:
	@python3 scripts/cell_mix.py --def tests/cases/slvt_heavy.def --result $(CHECK_BUILD)/cell_mix_bad.result \
	  > $(CHECK_BUILD)/cell_mix_bad.log 2>&1 || true
	@grep -q '^FAIL SLVT share [0-9.]*%' $(CHECK_BUILD)/cell_mix_bad.result \
	  && echo "cell mix check rejected the SLVT-heavy layout: $$(cat $(CHECK_BUILD)/cell_mix_bad.result)" \
	  || { echo "cell mix check did not reject the SLVT-heavy layout: $$(cat $(CHECK_BUILD)/cell_mix_bad.result)"; exit 1; }

# Spare groups: contents, ties, open outputs, clocks, chains and the reach of the groups
SPARES_CHECK = python3 scripts/check_spares.py --settings flow/settings.tcl --chains $(SCAN_CHAINS)
check-spares:
	@mkdir -p $(CHECK_BUILD)
	@$(SPARES_CHECK) --def $(SPARES_DEF) $(SPARES_ROUTED) > $(CHECK_BUILD)/spares.log 2>&1; status=$$?; \
	  cat $(CHECK_BUILD)/spares.log; tail -1 $(CHECK_BUILD)/spares.log > $(CHECK_BUILD)/spares.result; exit $$status

# Two bad layouts made from the checked one: a group taken out of the channel of the centre
# quad, which leaves its logic beyond the reach, and a group without its XOR gate
check-spares-bad:
	@mkdir -p $(CHECK_BUILD)
	@awk '!/^ *- spare_x108_y089_/' $(SPARES_DEF) > $(CHECK_BUILD)/spares_group_gone.def
	@awk '!/^ *- spare_x108_y089_xor2_0 /' $(SPARES_DEF) > $(CHECK_BUILD)/spares_no_xor.def
	@for case in group_gone:'from the nearest group, over' no_xor:'holds 0 xor2'; do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  if $(SPARES_CHECK) --def $(CHECK_BUILD)/spares_$$name.def $(SPARES_ROUTED) > $(CHECK_BUILD)/spares_$$name.log 2>&1; then \
	    echo "spare check passed the layout $$name"; exit 1; fi; \
	  grep -q "$$reason" $(CHECK_BUILD)/spares_$$name.log \
	    && echo "spare check rejected the layout $$name: $$(grep -m1 "$$reason" $(CHECK_BUILD)/spares_$$name.log)" \
	    || { echo "spare check rejected the layout $$name for another reason"; cat $(CHECK_BUILD)/spares_$$name.log; exit 1; }; \
	done

# IR maps of both rails from a sign-off run
check-ir-maps:
	python3 scripts/ir_maps.py --ir-dir $(IR_RUN)/ir --def $(IR_DEF) --config $(SIGNOFF_CONFIG) \
	  --out $(CHECK_BUILD)/ir_maps --result $(CHECK_BUILD)/ir_maps.result

check-ir-maps-bad:
	@mkdir -p $(CHECK_BUILD)
	@python3 scripts/ir_maps.py --ir-dir tests/cases/ir_unreadable --def tests/cases/slvt_heavy.def \
	  --config $(SIGNOFF_CONFIG) --out $(CHECK_BUILD)/ir_maps_bad --result $(CHECK_BUILD)/ir_maps_bad.result \
	  > $(CHECK_BUILD)/ir_maps_bad.log 2>&1 || true
	@grep -q '^FAIL IR maps: .*unreadable row' $(CHECK_BUILD)/ir_maps_bad.result \
	  && echo "IR map check rejected the unreadable voltage file: $$(cat $(CHECK_BUILD)/ir_maps_bad.result)" \
	  || { echo "IR map check did not reject the unreadable voltage file: $$(cat $(CHECK_BUILD)/ir_maps_bad.result)"; exit 1; }

# Crossing and reset assertion bounds of the functional and MBIST modes at both speed grades,
# and of scan shift, which has no grade
# The sign-off limits do not cap these max delays, so each mode's constraints are read as the
# timer holds them and written back out. Any database of the block will do.
CHECK_BOUNDS_ENV = $(CHECK_LAYOUT_ENV) LAYOUT_LOG_FAULTS='$(LAYOUT_LOG_FAULTS)'
BOUNDS_ARGS = --db $(BOUNDS_DB) --threads $(CHECK_THREADS)

check-bounds:
	@mkdir -p $(CHECK_BUILD)
	@status=0; \
	for run in func:900 func:1g mbist:900 mbist:1g shift:; do \
	  mode=$${run%:*}; grade=$${run#*:}; \
	  name=bounds_$$mode$${grade:+_$$grade}; \
	  $(CHECK_BOUNDS_ENV) python3 scripts/check_bounds.py $(BOUNDS_ARGS) \
	    --sdc $${grade:+constraints/grade_$$grade.sdc} constraints/$$mode.sdc \
	    --name "$$mode mode$${grade:+, grade $$grade}" --work $(CHECK_BUILD)/$$name \
	    --result $(CHECK_BUILD)/$$name.result > $(CHECK_BUILD)/$$name.log 2>&1 || status=1; \
	  cat $(CHECK_BUILD)/$$name.result || status=1; \
	done; \
	exit $$status

# The 1 GHz functional constraints with the crossing bound left at the 900 MHz grade's 1111 ps.
# The case is made from constraints/func.sdc at check time, so it follows every later edit.
BOUNDS_BAD_SDC := $(CHECK_BUILD)/bounds_bad/func_1111.sdc
check-bounds-bad:
	@mkdir -p $(dir $(BOUNDS_BAD_SDC))
	@sed 's/^set crossing_bound .*/set crossing_bound 1111/' constraints/func.sdc > $(BOUNDS_BAD_SDC)
	@test "$$(grep -c '^set crossing_bound 1111$$' $(BOUNDS_BAD_SDC))" = 1 \
	  || { echo "constraints/func.sdc has no single crossing_bound line to leave at 1111 ps"; exit 1; }
	@$(CHECK_BOUNDS_ENV) python3 scripts/check_bounds.py $(BOUNDS_ARGS) --sdc constraints/grade_1g.sdc $(BOUNDS_BAD_SDC) \
	  --name "func mode, grade 1g, crossing bound left at 1111 ps" --work $(CHECK_BUILD)/bounds_bad \
	  --result $(CHECK_BUILD)/bounds_bad.result > $(CHECK_BUILD)/bounds_bad.log 2>&1 || true
	@grep -q '^FAIL .*: clk to rclk 1111 ps is above the shorter period 1000 ps, rclk to clk 1111 ps is above the shorter period 1000 ps$$' \
	  $(CHECK_BUILD)/bounds_bad.result \
	  && echo "bounds check rejected the 1 GHz crossing bound of 1111 ps: $$(cat $(CHECK_BUILD)/bounds_bad.result)" \
	  || { echo "bounds check did not reject the 1 GHz crossing bound of 1111 ps: $$(cat $(CHECK_BUILD)/bounds_bad.result)"; exit 1; }

# Power of the virus, MBIST and scan shift runs, and of each SRAM, at each speed grade
# A grade's runs simulate clk at its period and price the dumps under its constraints. The
# sign-off power report shown beside the SRAMs is the grade's own run, where there is one.
POWER_GRADE_900 := --grade-sdc constraints/grade_900.sdc --period-ns 1.111
POWER_GRADE_1G := --grade-sdc constraints/grade_1g.sdc --period-ns 1.000
IR_RUN_1G ?= build/signoff/full_1g
SIGNOFF_CONFIG_1G := signoff/$(TOP)_1g.toml

POWER_ARGS = --db $(POWER_DB) --chains $(SCAN_CHAINS) --rtl $(RTL_FILES) --bench $(BENCH_FILES) \
  --models $(SIM_MODELS) --threads $(CHECK_THREADS)

check-power: $(SIM_CELLS)
	$(CHECK_SIM_ENV) $(CHECK_LAYOUT_ENV) python3 scripts/power_runs.py $(POWER_ARGS) $(POWER_GRADE_900) \
	  --signoff-power $(IR_RUN)/power/instances.tsv --work $(CHECK_BUILD)/power --result $(CHECK_BUILD)/power.result

check-power-1g: $(SIM_CELLS)
	$(CHECK_SIM_ENV) $(CHECK_LAYOUT_ENV) python3 scripts/power_runs.py $(POWER_ARGS) $(POWER_GRADE_1G) \
	  --signoff-power $(IR_RUN_1G)/power/instances.tsv --work $(CHECK_BUILD)/power_1g --result $(CHECK_BUILD)/power_1g.result

# The virus window replaced by one in reset must be rejected at either grade.
define power_bad_case
@mkdir -p $(CHECK_BUILD)
@$(CHECK_SIM_ENV) $(CHECK_LAYOUT_ENV) python3 scripts/power_runs.py $(POWER_ARGS) $(2) \
  --virus-window tests/cases/power_idle_virus.txt --work $(CHECK_BUILD)/$(1) \
  --result $(CHECK_BUILD)/$(1).result > $(CHECK_BUILD)/$(1).log 2>&1 || true
@grep -Eq 'is above the virus|the virus leads .* by only' $(CHECK_BUILD)/$(1).result \
  && echo "power check rejected the idle virus window: $$(cat $(CHECK_BUILD)/$(1).result)" \
  || { echo "power check did not reject the idle virus window: $$(cat $(CHECK_BUILD)/$(1).result)"; exit 1; }
endef

check-power-bad: $(SIM_CELLS)
	$(call power_bad_case,power_bad,$(POWER_GRADE_900))

check-power-1g-bad: $(SIM_CELLS) mbist-power-1g-bad power-grade-bad
	$(call power_bad_case,power_1g_bad,$(POWER_GRADE_1G))

# A period that differs from the grade's constraints must be refused before any run.
power-grade-bad:
	@mkdir -p $(CHECK_BUILD)
	@$(CHECK_SIM_ENV) $(CHECK_LAYOUT_ENV) python3 scripts/power_runs.py $(POWER_ARGS) --grade-sdc constraints/grade_900.sdc \
	  --period-ns 1.000 --work $(CHECK_BUILD)/power_grade_bad --result $(CHECK_BUILD)/power_grade_bad.result \
	  > $(CHECK_BUILD)/power_grade_bad.log 2>&1 || true
	@grep -q '^FAIL power: --period-ns 1.000 differs from clk_period 1.111 ns' $(CHECK_BUILD)/power_grade_bad.result \
	  && echo "power check refused a period of another grade: $$(cat $(CHECK_BUILD)/power_grade_bad.result)" \
	  || { echo "power check did not refuse a period of another grade: $$(cat $(CHECK_BUILD)/power_grade_bad.result)"; exit 1; }

# The 1 GHz MBIST run must refuse a bench left at its default period of 1.111 ns. The RTL
# serves, since the bench stops at the second clk edge.
mbist-power-1g-bad: $(SIM_CELLS)
	@mkdir -p $(CHECK_BUILD)/mbist_power_1g_bad
	@for file in $(abspath $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) tb/mbist_power_1g.sv); do echo $$file; done \
	  > $(CHECK_BUILD)/mbist_power_1g_bad/files.f
	@$(CHECK_SIM_ENV) $(SIM_RUN) mbist_power_1g $(CHECK_BUILD)/mbist_power_1g_bad/files.f - +test=mbist \
	  +vcd=$(abspath $(CHECK_BUILD))/mbist_power_1g_bad/mbist.vcd > $(CHECK_BUILD)/mbist_power_1g_bad.log 2>&1 || true
	@grep -q '^POWER FAIL: clk period 1.111 ns' $(CHECK_BUILD)/mbist_power_1g_bad.log \
	  && echo "1 GHz MBIST run refused the default period: $$(grep '^POWER FAIL' $(CHECK_BUILD)/mbist_power_1g_bad.log)" \
	  || { echo "1 GHz MBIST run did not refuse the default period, see $(CHECK_BUILD)/mbist_power_1g_bad.log"; exit 1; }

# Power of the virus, MBIST, idle and reset windows by part (a figure, not a check), with the
# macros' addition of the grade's sign-off configuration
POWER_SPLIT_ARGS = --db $(POWER_DB) --chains $(SCAN_CHAINS) --rtl $(RTL_FILES) --bench $(BENCH_FILES) --models $(SIM_MODELS) \
  --threads $(CHECK_THREADS)
POWER_SPLIT_900 := $(POWER_GRADE_900) --signoff-config $(SIGNOFF_CONFIG)
POWER_SPLIT_1G := $(POWER_GRADE_1G) --signoff-config $(SIGNOFF_CONFIG_1G)

power-split: $(SIM_CELLS)
	$(CHECK_SIM_ENV) $(CHECK_LAYOUT_ENV) python3 scripts/power_split.py $(POWER_SPLIT_ARGS) $(POWER_SPLIT_900) \
	  --reset-window tests/cases/power_idle_virus.txt \
	  --work $(CHECK_BUILD)/power_split --result $(CHECK_BUILD)/power_split.result

power-split-1g: $(SIM_CELLS)
	$(CHECK_SIM_ENV) $(CHECK_LAYOUT_ENV) python3 scripts/power_split.py $(POWER_SPLIT_ARGS) $(POWER_SPLIT_1G) \
	  --reset-window tests/cases/power_idle_virus.txt \
	  --work $(CHECK_BUILD)/power_split_1g --result $(CHECK_BUILD)/power_split_1g.result

# An idle window placed over the reset and the scoreboard's initialization must be refused.
define power_split_bad_case
@mkdir -p $(CHECK_BUILD)
@$(CHECK_SIM_ENV) $(CHECK_LAYOUT_ENV) python3 scripts/power_split.py $(POWER_SPLIT_ARGS) $(2) --idle-from-ns 40 \
  --work $(CHECK_BUILD)/$(1) --result $(CHECK_BUILD)/$(1).result > $(CHECK_BUILD)/$(1).log 2>&1 || true
@grep -q '^FAIL power split: the idle window .* is not idle' $(CHECK_BUILD)/$(1).result \
  && echo "power split rejected the idle window over the initialization: $$(cat $(CHECK_BUILD)/$(1).result)" \
  || { echo "power split did not reject the idle window over the initialization: $$(cat $(CHECK_BUILD)/$(1).result)"; exit 1; }
endef

power-split-bad: $(SIM_CELLS)
	$(call power_split_bad_case,power_split_bad,$(POWER_SPLIT_900))

power-split-1g-bad: $(SIM_CELLS) power-split-config-bad
	$(call power_split_bad_case,power_split_1g_bad,$(POWER_SPLIT_1G))

# The 900 MHz configuration's macro addition must not be taken for runs at 1 GHz.
power-split-config-bad:
	@mkdir -p $(CHECK_BUILD)
	@$(CHECK_SIM_ENV) $(CHECK_LAYOUT_ENV) python3 scripts/power_split.py $(POWER_SPLIT_ARGS) $(POWER_GRADE_1G) \
	  --signoff-config $(SIGNOFF_CONFIG) --work $(CHECK_BUILD)/power_split_config_bad \
	  --result $(CHECK_BUILD)/power_split_config_bad.result > $(CHECK_BUILD)/power_split_config_bad.log 2>&1 || true
	@grep -q '^FAIL power split: .* describes clk at 1.111 ns, the runs are at 1.000 ns' $(CHECK_BUILD)/power_split_config_bad.result \
	  && echo "power split refused the other grade's configuration: $$(cat $(CHECK_BUILD)/power_split_config_bad.result)" \
	  || { echo "power split did not refuse the other grade's configuration: $$(cat $(CHECK_BUILD)/power_split_config_bad.result)"; exit 1; }

# Worst setup and hold slack of each clock at SS and FF, for the README's table (a figure, not a check)
clock-slack:
	@mkdir -p $(CHECK_BUILD)
	@for corner in SS FF; do \
	  THREADS=$(CHECK_THREADS) SLACK_CORNER=$$corner SLACK_DB=$(BUILD)/final.odb SLACK_SDC="$(SDC_FUNC)" \
	    SLACK_SPEF=$(IR_RUN)/parasitics/$$corner.spef $(LAYOUT) scripts/clock_slack.tcl > $(CHECK_BUILD)/clock_slack_$$corner.log 2>&1 \
	    || { tail -5 $(CHECK_BUILD)/clock_slack_$$corner.log; exit 1; }; \
	  grep '^slack: ' $(CHECK_BUILD)/clock_slack_$$corner.log; \
	done

# Clock-gate enables, SRAM read paths and SRAM input hold at SS and FF on one stage's database
# (a figure, not a check); the routed stage reads sign-off's parasitics, the others estimate them.
GATE_TIMING_STAGE ?= cts
gate-timing:
	@mkdir -p $(CHECK_BUILD)
	@for corner in SS FF; do \
	  THREADS=$(CHECK_THREADS) SLACK_CORNER=$$corner SLACK_DB=$(BUILD)/$(GATE_TIMING_STAGE).odb SLACK_SDC="$(SDC_FUNC)" \
	    SLACK_SPEF=$(if $(filter final,$(GATE_TIMING_STAGE)),$(IR_RUN)/parasitics/$$corner.spef) \
	    $(LAYOUT) scripts/gate_timing.tcl > $(CHECK_BUILD)/gate_timing_$$corner.log 2>&1 \
	    || { tail -5 $(CHECK_BUILD)/gate_timing_$$corner.log; exit 1; }; \
	  grep '^gates: [SF]' $(CHECK_BUILD)/gate_timing_$$corner.log; \
	done

# Worst setup paths by class at SS on the routed database, at the grade of SDC_GRADE (a figure,
# not a check); the parasitics are sign-off's
CLASS_SPEF ?= $(IR_RUN)/parasitics/SS.spef
path-classes:
	@mkdir -p $(CHECK_BUILD)
	THREADS=$(CHECK_THREADS) CLASS_CORNER=SS CLASS_DB=$(BUILD)/final.odb CLASS_SDC="$(SDC_FUNC)" CLASS_SPEF=$(CLASS_SPEF) \
	  $(LAYOUT) scripts/path_classes.tcl > $(CHECK_BUILD)/path_classes.log 2>&1 \
	  || { tail -5 $(CHECK_BUILD)/path_classes.log; exit 1; }
	@grep -E '^(class|  next): ' $(CHECK_BUILD)/path_classes.log
