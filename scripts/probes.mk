# Port-level probes of the reset, MBIST and journal latency figures, at both grades

PROBES_BUILD ?= build/probes
PROBES_RTL ?= $(RTL_FILES)
PROBES_CASES := tests/probes/cases
# One simulator thread a run, since the runs go side by side under make -j
PROBES_THREADS ?= 1
PROBES_RUN = $(CHECK_SIM_ENV) SIM_THREADS=$(PROBES_THREADS) python3 tests/gating/gating_run.py --top probes_tb \
  --sources $(PROBES_RTL) --models $(SIM_MODELS) --bench tests/probes/probes_tb.sv --tag PROBE --timeout 120

# Runs and their plusargs
PROBE_RUNS :=

define probe_run
PROBE_RUNS += $(1)
PROBE_ARGS_$(1) := $(2)
endef

$(foreach probe,two_pulses rrst_then_rst flags_on_reset mbist_outputs link_after_mbist link_after_rst journal_latency, \
  $(eval $(call probe_run,$(probe),test=$(probe))) \
  $(eval $(call probe_run,$(probe)_1g,test=$(probe) period_ns=1.000)))
# A run with a fault planted in the open list-head macro, so that mbist_fail has a bit to clear
$(eval $(call probe_run,mbist_outputs_fault,test=mbist_outputs sram_fault=u_list_heads.u_open))
$(eval $(call probe_run,mbist_outputs_fault_1g,test=mbist_outputs sram_fault=u_list_heads.u_open period_ns=1.000))

# Each run writes its result line to $(PROBES_BUILD)/NAME.result and its figures to
# $(PROBES_BUILD)/NAME.figures
define probe_target
.PHONY: probe-$(1)
probe-$(1): $$(SIM_CELLS)
	@mkdir -p $$(PROBES_BUILD)
	@rm -f $$(PROBES_BUILD)/$(1).result $$(PROBES_BUILD)/$(1).figures
	@$$(PROBES_RUN) --name "probe $(1)" --plusargs $$(PROBE_ARGS_$(1)) --work $$(PROBES_BUILD)/$(1) \
	  --result $$(PROBES_BUILD)/$(1).result > $$(PROBES_BUILD)/$(1).log 2>&1; status=$$$$?; \
	  awk -v run=$(1) '$$$$1 == "FIGURE" { unit = $$$$5; for (i = 6; i <= NF; i++) unit = unit " " $$$$i; \
	    printf "%-24s %-42s %8s  %s\n", run, $$$$3, $$$$4, unit }' $$(PROBES_BUILD)/$(1)/sim.log > $$(PROBES_BUILD)/$(1).figures; \
	  cat $$(PROBES_BUILD)/$(1).result; exit $$$$status
endef

$(foreach run,$(PROBE_RUNS),$(eval $(call probe_target,$(run))))

# All runs, then the result lines and the table of figures. A run that failed or left no
# result fails the target after the table is written.
.PHONY: probes probes-bad
probes: $(SIM_CELLS)
	-@$(MAKE) --no-print-directory -k $(addprefix probe-,$(PROBE_RUNS))
	@for run in $(PROBE_RUNS); do \
	  cat $(PROBES_BUILD)/$$run.result 2>/dev/null || echo "FAIL probe $$run: no result"; \
	done > $(PROBES_BUILD)/results.txt
	@{ printf '%-24s %-42s %8s  %s\n' run figure value unit; \
	  for run in $(PROBE_RUNS); do cat $(PROBES_BUILD)/$$run.figures 2>/dev/null; done; } > $(PROBES_BUILD)/figures.txt
	@echo "results $(PROBES_BUILD)/results.txt, figures $(PROBES_BUILD)/figures.txt"
	@! grep -v '^PASS' $(PROBES_BUILD)/results.txt

# Each bad case plants a fault in a copy of the RTL, and its probe must fail for the reason given
define probe_bad_case
@mkdir -p $(PROBES_BUILD)
@$(PROBES_RUN) --name "probe $(1)" --plusargs $(2) --patch $(PROBES_CASES)/$(1).patch --work $(PROBES_BUILD)/bad_$(1) \
  --result $(PROBES_BUILD)/bad_$(1).result > $(PROBES_BUILD)/bad_$(1).log 2>&1 || true
@grep -Eq '^FAIL .*$(3)' $(PROBES_BUILD)/bad_$(1).result \
  && echo "$(1) rejected: $$(cat $(PROBES_BUILD)/bad_$(1).result)" \
  || { echo "$(1) not rejected: $$(cat $(PROBES_BUILD)/bad_$(1).result 2>&1)"; exit 1; }
endef

probes-bad: $(SIM_CELLS)
	$(call probe_bad_case,generation_stuck,test=two_pulses,reset generation is none of the expected values)
	$(call probe_bad_case,opcode_flag_lost,test=flags_on_reset,unknown opcode did not set err_status)
