# Port-level runs of reset and mbist_en races, on two copies of the block whose registers on a
# late list take the change one edge after the others

RESETS_BUILD ?= build/resets
RESETS_RTL ?= $(RTL_FILES)
RESETS_CASES := tests/cases
RESETS_BENCH := tb/journal_model.sv tb/bench_traffic.sv tests/resets/transplant.c tests/resets/resets_tb.sv
RESETS_THREADS ?= 1
RESETS_RUN = $(CHECK_SIM_ENV) SIM_THREADS=$(RESETS_THREADS) python3 tests/gating/gating_run.py --top resets_tb \
  --sources $(RESETS_RTL) --models $(SIM_MODELS) --bench $(RESETS_BENCH) --tag BENCH --timeout 120
RESETS_SHOW := '^(generation|link write|commit count|mbist start|refused|race|late|BENCH FAIL)'

# Late lists. A list is quoted, since it holds brackets and stars, and its items are separated
# by commas. The torn word is the low half of every FIFO word, of which only the word written
# at the edge differs between the copies.
RESETS_POINTER := u_link.wr_bin_q$(comma)u_link.wr_gray_q
RESETS_TORN := $(RESETS_POINTER)$(comma)u_link.fifo_q[63:0]$(comma)u_link.fifo_q[191:128]$(comma)u_link.fifo_q[319:256]$(comma)u_link.fifo_q[447:384]$(comma)u_link.fifo_q[575:512]$(comma)u_link.fifo_q[703:640]$(comma)u_link.fifo_q[831:768]$(comma)u_link.fifo_q[959:896]
RESETS_COUNT := u_link.count_bin_q$(comma)u_link.count_gray_q

# Runs, with their plusargs, their bad cases and a pattern of the failure that each bad case
# must give. A run without bad cases passes on the RTL before the mend as well.
RESETS_NAMES :=

define resets_run
RESETS_NAMES += $(1)
RESETS_ARGS_$(1) := $(2)
RESETS_BAD_$(1) := $(3)
RESETS_WHY_$(1) := $(4)
endef

RESETS_GENERATION := expected lba .* generation [0-9]+ decision
RESETS_STALE_WORD := moved a second time|names no closed epoch|fields differ|sent twice|inside epoch|no records of its epoch
RESETS_LOST := epoch lost

$(eval $(call resets_run,generation-none,test=generation late=none,,))
$(eval $(call resets_run,generation-late,test=generation late=u_completion.generation_q,resets_generation_raw resets_clk_reset_raw,$(RESETS_GENERATION)))
$(eval $(call resets_run,generation-seen-late,test=generation late=u_completion.reset_seen_q,resets_generation_raw,$(RESETS_GENERATION)))
$(eval $(call resets_run,generation-bits-late,test=generation resets=7 'late=u_completion.generation_q[1:0]',resets_generation_raw,$(RESETS_GENERATION)))
$(eval $(call resets_run,generation-all,test=generation 'late=u_completion.*',,))
$(eval $(call resets_run,generation-late-1g,test=generation late=u_completion.generation_q period_ns=1.000,resets_generation_raw,$(RESETS_GENERATION)))
$(eval $(call resets_run,link-write-none,test=link_write late=none,,))
$(eval $(call resets_run,link-write-pointer-late,test=link_write late=$(RESETS_POINTER),resets_link_write_raw resets_clk_reset_raw,$(RESETS_STALE_WORD)))
$(eval $(call resets_run,link-write-torn,test=link_write 'late=$(RESETS_TORN)',resets_link_write_raw,$(RESETS_STALE_WORD)))
$(eval $(call resets_run,link-write-word-late,test=link_write late=u_link.fifo_q,,))
$(eval $(call resets_run,link-write-all,test=link_write 'late=u_link.*',,))
$(eval $(call resets_run,link-write-pointer-late-1g,test=link_write late=$(RESETS_POINTER) period_ns=1.000,resets_link_write_raw,$(RESETS_STALE_WORD)))
$(eval $(call resets_run,commit-count-none,test=commit_count late=none,,))
$(eval $(call resets_run,commit-count-late,test=commit_count late=$(RESETS_COUNT),resets_commit_at_take,$(RESETS_LOST)))
$(eval $(call resets_run,commit-count-records,test=commit_count records=3 late=$(RESETS_COUNT),resets_commit_at_take,$(RESETS_LOST)))
$(eval $(call resets_run,commit-count-marker,test=commit_count word=marker late=$(RESETS_COUNT),resets_commit_at_take,before the reset marker))
$(eval $(call resets_run,commit-count-all,test=commit_count 'late=u_link.*',resets_commit_at_take,$(RESETS_LOST)))
$(eval $(call resets_run,commit-count-late-1g,test=commit_count late=$(RESETS_COUNT) period_ns=1.000,resets_commit_at_take,$(RESETS_LOST)))
$(eval $(call resets_run,commit-count-falling-none,test=commit_count edge=falling late=none,,))
$(eval $(call resets_run,commit-count-falling-all,test=commit_count edge=falling 'late=u_link.*',,))
$(eval $(call resets_run,mbist-none,test=mbist_start late=none,,))
$(eval $(call resets_run,mbist-bundle-late,test=mbist_start 'late=u_mbist.g_large[8].*',resets_mbist_raw,mbist_fail 0*10+ with good memories))
$(eval $(call resets_run,mbist-run-late,test=mbist_start late=u_reset_control.mbist_q,resets_mbist_raw,moved at edge N \+ 1$(comma) after the run had started at edge N \+ 0))
$(eval $(call resets_run,mbist-all,test=mbist_start 'late=u_mbist.*$(comma)u_reset_control.*',,))
$(eval $(call resets_run,mbist-bundle-late-1g,test=mbist_start 'late=u_mbist.g_large[8].*' period_ns=1.000,resets_mbist_raw,mbist_fail 0*10+ with good memories))
$(eval $(call resets_run,refused,test=refused late=none,resets_err_status_ungated,refused: err_status 0+1 after edge E))

RESETS_BAD_NAMES := $(foreach name,$(RESETS_NAMES),$(if $(RESETS_BAD_$(name)),$(name)))

# Each run writes one PASS or FAIL line to $(RESETS_BUILD)/NAME.result, and each *-bad target
# passes only if its run rejects every planted case for the expected reason
define resets_targets
.PHONY: resets-$(1) resets-$(1)-bad

resets-$(1): $$(SIM_CELLS)
	$$(RESETS_RUN) --name "resets $(1)" --plusargs $$(RESETS_ARGS_$(1)) --show $$(RESETS_SHOW) \
	  --work $$(RESETS_BUILD)/$(1) --result $$(RESETS_BUILD)/$(1).result

resets-$(1)-bad: $$(SIM_CELLS)
	@mkdir -p $$(RESETS_BUILD)
	@for case in $$(RESETS_BAD_$(1)); do \
	  result=$$(RESETS_BUILD)/$(1)_$$$$case.result; \
	  $$(RESETS_RUN) --name "resets $(1) with $$$$case" --plusargs $$(RESETS_ARGS_$(1)) \
	    --patch $$(RESETS_CASES)/$$$$case.patch \
	    --work $$(RESETS_BUILD)/$(1)_$$$$case --result $$$$result > $$(RESETS_BUILD)/$(1)_$$$$case.log 2>&1; \
	  if grep -Eq '^FAIL .*($$(RESETS_WHY_$(1)))' $$$$result; then \
	    echo "$(1) rejected $$$$case: $$$$(cat $$$$result)"; \
	  else \
	    echo "$(1) did not reject $$$$case: $$$$(cat $$$$result 2>&1)"; exit 1; \
	  fi; \
	done
endef

$(foreach name,$(RESETS_NAMES),$(eval $(call resets_targets,$(name))))

.PHONY: resets-checks resets-checks-bad
resets-checks: $(addprefix resets-,$(RESETS_NAMES))
resets-checks-bad: $(addsuffix -bad,$(addprefix resets-,$(RESETS_BAD_NAMES)))
