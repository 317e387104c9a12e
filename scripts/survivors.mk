# Port-level runs for the engine close on a waiting write and the closing free behind a held scrub

SURVIVORS_BUILD ?= build/survivors
SURVIVORS_RTL ?= $(RTL_FILES)
SURVIVORS_CASES := tests/cases
SURVIVORS_BENCH := tb/journal_model.sv tb/bench_traffic.sv tests/survivors/survivors_tb.sv
SURVIVORS_THREADS ?= 1
SURVIVORS_RUN = $(CHECK_SIM_ENV) SIM_THREADS=$(SURVIVORS_THREADS) python3 tests/gating/gating_run.py --top survivors_tb \
  --sources $(SURVIVORS_RTL) --models $(SIM_MODELS) --bench $(SURVIVORS_BENCH) --tag BENCH --timeout 120
SURVIVORS_SHOW := '^(store wait|scrub order|BENCH FAIL)'

# Runs, with their plusargs, their bad cases and a pattern of the failure that each bad case
# must give
SURVIVORS_NAMES :=

define survivors_run
SURVIVORS_NAMES += $(1)
SURVIVORS_ARGS_$(1) := $(2)
SURVIVORS_BAD_$(1) := $(3)
SURVIVORS_WHY_$(1) := $(4)
endef

$(eval $(call survivors_run,store-wait,test=store_wait,table_empty_count_bit1,group 2 with two sent epochs in the table))
$(eval $(call survivors_run,scrub-order-way5,test=scrub_order place=4 way=5 keep=2,scrub_way5_entry3_tag5,epoch B of group 0 reached the link))
$(eval $(call survivors_run,scrub-order-way2,test=scrub_order place=4 way=2 keep=5,scrub_way2_entry1_bit2,epoch B of group 0 reached the link))

# Each run writes one PASS or FAIL line to $(SURVIVORS_BUILD)/NAME.result, and each *-bad
# target passes only if its run rejects every planted case for the expected reason
define survivors_targets
.PHONY: survivors-$(1) survivors-$(1)-bad

survivors-$(1): $$(SIM_CELLS)
	$$(SURVIVORS_RUN) --name "survivors $(1)" --plusargs $$(SURVIVORS_ARGS_$(1)) --show $$(SURVIVORS_SHOW) \
	  --work $$(SURVIVORS_BUILD)/$(1) --result $$(SURVIVORS_BUILD)/$(1).result

survivors-$(1)-bad: $$(SIM_CELLS)
	@mkdir -p $$(SURVIVORS_BUILD)
	@for case in $$(SURVIVORS_BAD_$(1)); do \
	  result=$$(SURVIVORS_BUILD)/$(1)_$$$$case.result; \
	  $$(SURVIVORS_RUN) --name "survivors $(1) with $$$$case" --plusargs $$(SURVIVORS_ARGS_$(1)) \
	    --patch $$(SURVIVORS_CASES)/$$$$case.patch \
	    --work $$(SURVIVORS_BUILD)/$(1)_$$$$case --result $$$$result > $$(SURVIVORS_BUILD)/$(1)_$$$$case.log 2>&1; \
	  if grep -Eq '^FAIL .*($$(SURVIVORS_WHY_$(1)))' $$$$result; then \
	    echo "$(1) rejected $$$$case: $$$$(cat $$$$result)"; \
	  else \
	    echo "$(1) did not reject $$$$case: $$$$(cat $$$$result 2>&1)"; exit 1; \
	  fi; \
	done
endef

$(foreach name,$(SURVIVORS_NAMES),$(eval $(call survivors_targets,$(name))))

.PHONY: survivors-checks survivors-checks-bad
survivors-checks: $(addprefix survivors-,$(SURVIVORS_NAMES))
survivors-checks-bad: $(addsuffix -bad,$(addprefix survivors-,$(SURVIVORS_NAMES)))
