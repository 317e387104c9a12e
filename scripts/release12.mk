# Port-level runs of the release 1.2 testbench: one-record epochs, the table of seven epochs in
# flight, held scrubs and the resets around it

RELEASE12_BUILD ?= build/release12
RELEASE12_RTL ?= $(RTL_FILES)
RELEASE12_CASES := tests/release12/cases
RELEASE12_PORT_BENCH := tb/journal_model.sv tb/bench_traffic.sv tests/release12/release12_tb.sv
# The probe bound into the release unit gives the state checks and the figures of the walk. The
# bad cases run without it, so that they are rejected by what the ports show.
RELEASE12_BENCH := $(RELEASE12_PORT_BENCH) tests/release12/release12_probes.sv
# One simulator thread a run, since the runs are short and go side by side under make -j
RELEASE12_THREADS ?= 1
RELEASE12_RUN = $(CHECK_SIM_ENV) SIM_THREADS=$(RELEASE12_THREADS) python3 tests/gating/gating_run.py --top release12_tb \
  --sources $(RELEASE12_RTL) --models $(SIM_MODELS) --tag BENCH
RELEASE12_SHOW := '^(FIGURE|one-record|held scrub|occupancy|full table|rewind|reset,|link held|marker held|two of one|model:|BENCH FAIL)'

# Runs, with their plusargs, their bad cases and a pattern of the failure that each bad case
# must give
RELEASE12_NAMES :=

define release12_run
RELEASE12_NAMES += $(1)
RELEASE12_ARGS_$(1) := $(2)
RELEASE12_BAD_$(1) := $(3)
RELEASE12_WHY_$(1) := $(4)
endef

RELEASE12_SLOW := operations per 1.000 cycles. at least [0-9]+ expected
RELEASE12_STALE := journal word .* expected lba|was recorded as
RELEASE12_EARLY := before the marker could have been counted back

$(foreach groups,4 16 48,$(eval $(call release12_run,throughput-$(groups)-turns,test=throughput groups=$(groups) pattern=turns,table_of_three,$(RELEASE12_SLOW))))
$(foreach groups,1 2,$(eval $(call release12_run,throughput-$(groups)-turns,test=throughput groups=$(groups) pattern=turns,closing_at_commit,$(RELEASE12_SLOW))))
$(foreach groups,1 2 4 16 48,$(eval $(call release12_run,throughput-$(groups)-bursts,test=throughput groups=$(groups) pattern=bursts,closing_at_commit,$(RELEASE12_SLOW))))
# The same runs at the 1 GHz grade, against that grade's bounds
$(foreach groups,4 16 48,$(eval $(call release12_run,throughput-$(groups)-turns-1g,test=throughput groups=$(groups) pattern=turns period_ns=1.000,table_of_three,$(RELEASE12_SLOW))))
$(foreach groups,1 2,$(eval $(call release12_run,throughput-$(groups)-turns-1g,test=throughput groups=$(groups) pattern=turns period_ns=1.000,closing_at_commit,$(RELEASE12_SLOW))))
$(foreach groups,1 2 4 16 48,$(eval $(call release12_run,throughput-$(groups)-bursts-1g,test=throughput groups=$(groups) pattern=bursts period_ns=1.000,closing_at_commit,$(RELEASE12_SLOW))))
$(foreach place,0 1 2,$(eval $(call release12_run,held-scrub-$(place),test=held_scrub place=$(place),closing_before_scrubs,$(RELEASE12_STALE))))
$(foreach place,3 4 5 6,$(eval $(call release12_run,held-scrub-$(place),test=held_scrub place=$(place),scrub_tag_bit2,$(RELEASE12_STALE))))
$(foreach epochs,1 2 3 4 5 6 7,$(eval $(call release12_run,occupancy-$(epochs),test=occupancy epochs=$(epochs),table_free_early,reuses slot .* before the commit)))
$(eval $(call release12_run,full-table-stall,test=full_table_stall,pick_into_full_table,is not a live record|names no closed epoch|epoch lost|not replicated))
$(eval $(call release12_run,rewind-seven,test=rewind_seven,rewind_three_places closing_freed_twice marker_after_count,closed epochs not replicated|epoch lost|commands not journaled|reset marker with no clk-domain reset))
$(eval $(call release12_run,reset-seven,test=reset_seven,walk_before_marker,$(RELEASE12_EARLY)))
$(eval $(call release12_run,rrst-across-rst,test=rrst_across_rst,walk_before_marker,$(RELEASE12_EARLY)))
$(eval $(call release12_run,marker-full-table,test=marker_full_table,walk_before_marker,$(RELEASE12_EARLY)))
$(eval $(call release12_run,group-two-in-table-rewind,test=group_two_in_table_rewind,held_ignored closing_freed_twice,while a group held four epochs|epoch lost))

# Each run writes one PASS or FAIL line to $(RELEASE12_BUILD)/NAME.result, and each *-bad
# target passes only if its run rejects every planted case for the expected reason
define release12_targets
.PHONY: release12-$(1) release12-$(1)-bad

release12-$(1): $$(SIM_CELLS)
	$$(RELEASE12_RUN) --bench $$(RELEASE12_BENCH) --name "release 1.2 $(1)" --plusargs $$(RELEASE12_ARGS_$(1)) \
	  $$(if $$(findstring throughput,$(1)),--summary FIGURE) --show $$(RELEASE12_SHOW) \
	  --work $$(RELEASE12_BUILD)/$(1) --result $$(RELEASE12_BUILD)/$(1).result

release12-$(1)-bad: $$(SIM_CELLS)
	@mkdir -p $$(RELEASE12_BUILD)
	@for case in $$(RELEASE12_BAD_$(1)); do \
	  result=$$(RELEASE12_BUILD)/$(1)_$$$$case.result; \
	  $$(RELEASE12_RUN) --bench $$(RELEASE12_PORT_BENCH) --name "release 1.2 $(1) with $$$$case" \
	    --plusargs $$(RELEASE12_ARGS_$(1)) --patch $$(RELEASE12_CASES)/$$$$case.patch \
	    --work $$(RELEASE12_BUILD)/$(1)_$$$$case --result $$$$result > $$(RELEASE12_BUILD)/$(1)_$$$$case.log 2>&1; \
	  if grep -Eq '^FAIL .*($$(RELEASE12_WHY_$(1)))' $$$$result; then \
	    echo "$(1) rejected $$$$case: $$$$(cat $$$$result)"; \
	  else \
	    echo "$(1) did not reject $$$$case: $$$$(cat $$$$result 2>&1)"; exit 1; \
	  fi; \
	done
endef

$(foreach name,$(RELEASE12_NAMES),$(eval $(call release12_targets,$(name))))

# A throughput run at a period of neither grade has no bounds and must fail.
.PHONY: release12-throughput-period-bad
release12-throughput-period-bad: $(SIM_CELLS)
	@mkdir -p $(RELEASE12_BUILD)
	@$(RELEASE12_RUN) --bench $(RELEASE12_BENCH) --name "release 1.2 throughput at 0.950 ns" \
	  --plusargs test=throughput groups=16 pattern=turns windows=1 period_ns=0.950 \
	  --work $(RELEASE12_BUILD)/throughput-period --result $(RELEASE12_BUILD)/throughput-period.result \
	  > $(RELEASE12_BUILD)/throughput-period.log 2>&1 || true
	@grep -q '^FAIL .*no throughput bounds for a clk period of 0.950 ns' $(RELEASE12_BUILD)/throughput-period.result \
	  && echo "throughput run rejected a period of neither grade: $$(cat $(RELEASE12_BUILD)/throughput-period.result)" \
	  || { echo "throughput run did not reject a period of neither grade: $$(cat $(RELEASE12_BUILD)/throughput-period.result 2>&1)"; exit 1; }

.PHONY: release12-checks release12-checks-bad
release12-checks: $(addprefix release12-,$(RELEASE12_NAMES))
release12-checks-bad: $(addsuffix -bad,$(addprefix release12-,$(RELEASE12_NAMES))) release12-throughput-period-bad
