# Clock gating checks: own checks with monitors bound into every clock gate and SRAM wrapper,
# and the port-level gating testbench

GATING_BUILD ?= build/gating
GATING_RTL ?= $(RTL_FILES)
GATING_PORT_BENCH := tb/journal_model.sv tb/bench_traffic.sv tests/gating/gating_tb.sv
GATING_CHECK_BENCH := $(GATING_PORT_BENCH) tests/gating/gating_check_tb.sv
GATING_EXCEPTIONS := tests/gating/gate_exceptions.txt
# Release 1.0.1 clocks its SRAMs in every cycle; set this empty to check that RTL
GATING_MACRO_IDLE ?= macro_clocks_gated
GATING_RUN = $(CHECK_SIM_ENV) python3 tests/gating/gating_run.py --sources $(GATING_RTL) --models $(SIM_MODELS)
GATING_SHOW := '^(gating error|gate census|  |idle window|latest gate|excused|bad case)'
GATING_PORT_SHOW := '^(model:|MBIST|reset with|quiet close|after MBIST|displace|scrub cancel|scrub push|store written|epoch wrap|group enable|clk cycles|BENCH FAIL)'

# Bad cases planted in a copy of the RTL. The release_*.patch files plant the same faults in
# release 1.0.1, with GATING_MACRO_IDLE empty and GATING_PR3_SEED 15.
GATING_PR1_PATCH ?= tests/gating/cases/list_gate_pr1.patch
GATING_PR2_PATCH ?= tests/gating/cases/link_fifo_pr2.patch
GATING_PR3_PATCH ?= tests/gating/cases/hold_count_pr3.patch
GATING_PR3_SEED ?= 9

.PHONY: gating-checks gating-checks-bad gating-intent gating-intent-bad gating-wakeup gating-wakeup-bad \
	gating-close gating-close-bad gating-reset-hold gating-reset-hold-bad gating-mbist gating-mbist-bad \
	gating-displace gating-displace-bad gating-scrub-cancel gating-scrub-cancel-bad gating-scrub-push \
	gating-scrub-push-bad gating-store-written gating-store-written-bad gating-store-written-456 \
	gating-store-written-456-bad gating-epoch-wrap gating-epoch-wrap-bad gating-epoch-wrap-101 \
	gating-epoch-wrap-101-bad gating-group-enable gating-group-enable-bad gating-start gating-start-bad \
	gating-lockstep gating-lockstep-bad gating-lockstep-transfers gating-lockstep-transfers-bad

# Each check writes one PASS or FAIL line to $(GATING_BUILD)/NAME.result. Each *-bad target
# passes only if its check rejects the bad case for the expected reason.
gating-checks: gating-intent gating-wakeup gating-close gating-reset-hold gating-mbist gating-displace \
	gating-scrub-cancel gating-scrub-push gating-store-written gating-store-written-456 gating-epoch-wrap \
	gating-epoch-wrap-101 gating-group-enable gating-start gating-lockstep gating-lockstep-transfers
gating-checks-bad: gating-intent-bad gating-wakeup-bad gating-close-bad gating-reset-hold-bad gating-mbist-bad \
	gating-displace-bad gating-scrub-cancel-bad gating-scrub-push-bad gating-store-written-bad \
	gating-store-written-456-bad gating-epoch-wrap-bad gating-epoch-wrap-101-bad gating-group-enable-bad \
	gating-start-bad gating-lockstep-bad gating-lockstep-transfers-bad

# Bad case NAME, the run's arguments, and a pattern of the result line that it must give
define gating_bad_case
@mkdir -p $(GATING_BUILD)
@$(GATING_RUN) $(2) --work $(GATING_BUILD)/$(1) --result $(GATING_BUILD)/$(1).result > $(GATING_BUILD)/$(1).log 2>&1 || true
@grep -Eq '^FAIL .*$(3)' $(GATING_BUILD)/$(1).result \
  && echo "$(1) rejected: $$(cat $(GATING_BUILD)/$(1).result)" \
  || { echo "$(1) not rejected: $$(cat $(GATING_BUILD)/$(1).result)"; exit 1; }
endef

# Gating intent: SRAM clocks at every access, every gate closed when idle, and the census
GATING_INTENT = --name "gating intent" --top gating_check_tb --bench $(GATING_CHECK_BENCH) --tag GATING \
  --plusargs test=intent gate_exceptions=$(GATING_EXCEPTIONS) $(GATING_MACRO_IDLE)

gating-intent: $(SIM_CELLS)
	$(GATING_RUN) $(GATING_INTENT) --show $(GATING_SHOW) --work $(GATING_BUILD)/intent --result $(GATING_BUILD)/intent.result

gating-intent-bad: $(SIM_CELLS)
	$(call gating_bad_case,intent_pr1,$(GATING_INTENT) --patch $(GATING_PR1_PATCH),u_list_heads.u_closing has its chip enable high at an edge that its clock does not see)
	$(call gating_bad_case,intent_open,$(GATING_INTENT) bad=open_in_idle,clock gate u_issue.u_s2_gate opened in an idle window)

# Wake-up probe: latency from an idle engine, with a waveform and a text excerpt of the gates
GATING_WAKEUP = --name "gating wake-up" --top gating_check_tb --bench $(GATING_CHECK_BENCH) --tag GATING \
  --plusargs test=wakeup gate_exceptions=$(GATING_EXCEPTIONS) $(GATING_MACRO_IDLE)

gating-wakeup: $(SIM_CELLS)
	$(GATING_RUN) $(GATING_WAKEUP) vcd=$(abspath $(GATING_BUILD))/wakeup.vcd --show '^(probe |gating error|FIGURE|gate census|  )' \
	  --work $(GATING_BUILD)/wakeup --result $(GATING_BUILD)/wakeup.result
	@sed -n '/^probe accepted/,/gates open at the accepting edge/p' $(GATING_BUILD)/wakeup/sim.log > $(GATING_BUILD)/wakeup_excerpt.txt
	@test -s $(GATING_BUILD)/wakeup_excerpt.txt -a -s $(GATING_BUILD)/wakeup.vcd \
	  || { echo "no waveform or excerpt of the wake-up probe"; exit 1; }
	@echo "waveform $(GATING_BUILD)/wakeup.vcd, excerpt $(GATING_BUILD)/wakeup_excerpt.txt"

gating-wakeup-bad: $(SIM_CELLS)
	$(call gating_bad_case,wakeup_open,$(GATING_WAKEUP) bad=open_before_probe,clock gate u_issue.u_s2_gate opened at the edge that accepted the probe)

# Port-level runs of the gating testbench, the ones that sign-off runs as an extra bench
GATING_PORT = --top gating_tb --bench $(GATING_PORT_BENCH) --tag BENCH

gating-close: $(SIM_CELLS)
	$(GATING_RUN) $(GATING_PORT) --name "quiet close" --plusargs test=close_quiet --show $(GATING_PORT_SHOW) \
	  --work $(GATING_BUILD)/close --result $(GATING_BUILD)/close.result

gating-close-bad: $(SIM_CELLS)
	$(call gating_bad_case,close_pr1,$(GATING_PORT) --name "quiet close" --plusargs test=close_quiet --patch $(GATING_PR1_PATCH),(is not a live record|names no closed epoch|records counted|not replicated))

gating-reset-hold: $(SIM_CELLS)
	$(GATING_RUN) $(GATING_PORT) --name "reset with a stalled link" --plusargs test=reset_stall --show $(GATING_PORT_SHOW) \
	  --work $(GATING_BUILD)/reset_stall --result $(GATING_BUILD)/reset_stall.result
	$(GATING_RUN) $(GATING_PORT) --name "MBIST with a stalled link" --plusargs test=mbist_stall --show $(GATING_PORT_SHOW) \
	  --work $(GATING_BUILD)/mbist_stall --result $(GATING_BUILD)/mbist_stall.result

# What the remote site reports for an epoch with records missing or words of another epoch inside it
GATING_PARTIAL := (records counted|sent twice|inside epoch|names no closed epoch|no records of its epoch)

gating-reset-hold-bad: $(SIM_CELLS)
	$(call gating_bad_case,reset_stall_pr2,$(GATING_PORT) --name "reset with a stalled link" --plusargs test=reset_stall --patch $(GATING_PR2_PATCH),$(GATING_PARTIAL))
	$(call gating_bad_case,mbist_stall_pr2,$(GATING_PORT) --name "MBIST with a stalled link" --plusargs test=mbist_stall --patch $(GATING_PR2_PATCH),$(GATING_PARTIAL))

gating-mbist: $(SIM_CELLS)
	$(GATING_RUN) $(GATING_PORT) --name "MBIST entry and exit" --plusargs test=mbist_cycle --show $(GATING_PORT_SHOW) \
	  --work $(GATING_BUILD)/mbist_cycle --result $(GATING_BUILD)/mbist_cycle.result

gating-mbist-bad: $(SIM_CELLS)
	$(call gating_bad_case,mbist_cycle_fault,$(GATING_PORT) --name "MBIST entry and exit" --plusargs test=mbist_cycle sram_fault=u_list_heads.u_open,mbist_fail 01000000000000 with no fault planted)

# A record that gives up its scoreboard entry while the rest of its bank of 16 slot flags is
# quiet; the bad case is the sign-off mutant that drops slot 452's displacement from the owns
# flag bank's gate enable
gating-displace: $(SIM_CELLS)
	$(GATING_RUN) $(GATING_PORT) --name "displaced owner" --plusargs test=displace --show $(GATING_PORT_SHOW) \
	  --work $(GATING_BUILD)/displace --result $(GATING_BUILD)/displace.result

gating-displace-bad: $(SIM_CELLS)
	$(call gating_bad_case,displace_owns,$(GATING_PORT) --name "displaced owner" --plusargs test=displace --patch tests/gating/cases/owns_gate_displaced.patch,write .* decision 1)

# A write-back to the set of a scrub still queued at each place of way 4's queue, which must drop
# that scrub; the bad case is the sign-off mutant that removes the write-back from the cancel at
# place 3 of way 4
gating-scrub-cancel: $(SIM_CELLS)
	$(GATING_RUN) $(GATING_PORT) --name "scrub cancel" --plusargs test=scrub_cancel --show $(GATING_PORT_SHOW) \
	  --work $(GATING_BUILD)/scrub_cancel --result $(GATING_BUILD)/scrub_cancel.result

gating-scrub-cancel-bad: $(SIM_CELLS)
	$(call gating_bad_case,scrub_cancel_way4,$(GATING_PORT) --name "scrub cancel" --plusargs test=scrub_cancel --patch tests/gating/cases/scrub_cancel_way4.patch,write .* decision 2)

# Scrubs pushed at each place of way 4's queue while the way writes back the set 64 above
# their own, which must stay live. The bad cases are the sign-off mutant that reads bit 6 of
# the scrub's set as 1 in the cancel at the push at place 0 of way 4, and the same fault at
# places 3 and 7. A's entry then outlives its epoch, and the next A of the same epoch value
# coalesces it.
gating-scrub-push: $(SIM_CELLS)
	$(GATING_RUN) $(GATING_PORT) --name "scrub push" --plusargs test=scrub_push --show $(GATING_PORT_SHOW) \
	  --work $(GATING_BUILD)/scrub_push --result $(GATING_BUILD)/scrub_push.result

gating-scrub-push-bad: $(SIM_CELLS)
	$(call gating_bad_case,scrub_push_place0,$(GATING_PORT) --name "scrub push" --plusargs test=scrub_push --patch tests/gating/cases/scrub_push_place0.patch,write .* decision 0)
	$(call gating_bad_case,scrub_push_place3,$(GATING_PORT) --name "scrub push" --plusargs test=scrub_push --patch tests/gating/cases/scrub_push_place3.patch,write .* decision 0)
	$(call gating_bad_case,scrub_push_place7,$(GATING_PORT) --name "scrub push" --plusargs test=scrub_push --patch tests/gating/cases/scrub_push_place7.patch,write .* decision 0)

# A dead record whose slot differs from a written one in bit 4 only, with its epoch released
# afterwards; the bad case is the sign-off mutant that reads that bit as 0 in slot 451's
# written term, so that writing slot 467 brings slot 451 back to life
gating-store-written: $(SIM_CELLS)
	$(GATING_RUN) $(GATING_PORT) --name "store written" --plusargs test=store_written --show $(GATING_PORT_SHOW) \
	  --work $(GATING_BUILD)/store_written --result $(GATING_BUILD)/store_written.result

gating-store-written-bad: $(SIM_CELLS)
	$(call gating_bad_case,store_written_451,$(GATING_PORT) --name "store written" --plusargs test=store_written --patch tests/gating/cases/store_written_451.patch,slot 451 is not a live record)

# The same run with the dead record in slot 456 and the store filled to slot 472; the bad case
# is the sign-off mutant that ties slot 456's written term high, so that the dead record comes
# back to life at the next edge of its bank's clock
gating-store-written-456: $(SIM_CELLS)
	$(GATING_RUN) $(GATING_PORT) --name "store written 456" --plusargs test=store_written slot=456 --show $(GATING_PORT_SHOW) \
	  --work $(GATING_BUILD)/store_written_456 --result $(GATING_BUILD)/store_written_456.result

gating-store-written-456-bad: $(SIM_CELLS)
	$(call gating_bad_case,store_written_456,$(GATING_PORT) --name "store written 456" --plusargs test=store_written slot=456 --patch tests/gating/cases/store_written_456.patch,slot 456 is not a live record)

# A record released without any write-back displacing it must still own its entry, so that the
# entry is scrubbed before its group's epoch takes the same value four closes later. The bad
# case is the sign-off mutant that takes every pointer of the store's last decision as a
# displacement, which clears slot 0's owns flag through the pointer of an empty entry.
gating-epoch-wrap: $(SIM_CELLS)
	$(GATING_RUN) $(GATING_PORT) --name "epoch wrap" --plusargs test=epoch_wrap --show $(GATING_PORT_SHOW) \
	  --work $(GATING_BUILD)/epoch_wrap --result $(GATING_BUILD)/epoch_wrap.result

gating-epoch-wrap-bad: $(SIM_CELLS)
	$(call gating_bad_case,epoch_wrap_owns,$(GATING_PORT) --name "epoch wrap" --plusargs test=epoch_wrap --patch tests/gating/cases/epoch_wrap_owns.patch,write .* decision 0)

# The same run with record A in slot 101, which no empty entry names. The bad case is the same
# sign-off mutant in slot 101's term alone, which clears A's owns flag when the probe of the
# write after it hits A's entry and loads the hit pointer without a write-back.
gating-epoch-wrap-101: $(SIM_CELLS)
	$(GATING_RUN) $(GATING_PORT) --name "epoch wrap 101" --plusargs test=epoch_wrap slot=101 --show $(GATING_PORT_SHOW) \
	  --work $(GATING_BUILD)/epoch_wrap_101 --result $(GATING_BUILD)/epoch_wrap_101.result

gating-epoch-wrap-101-bad: $(SIM_CELLS)
	$(call gating_bad_case,epoch_wrap_owns_101,$(GATING_PORT) --name "epoch wrap 101" --plusargs test=epoch_wrap slot=101 --patch tests/gating/cases/epoch_wrap_owns_101.patch,write .* decision 0)

# Every group disabled and enabled again by set-up packets, with writes to it and to the next
# group; the bad case is the sign-off mutant by which a set-up for any other group loads group
# 19's enable and one for group 19 does not
gating-group-enable: $(SIM_CELLS)
	$(GATING_RUN) $(GATING_PORT) --name "group enable" --plusargs test=group_enable --show $(GATING_PORT_SHOW) \
	  --work $(GATING_BUILD)/group_enable --result $(GATING_BUILD)/group_enable.result

gating-group-enable-bad: $(SIM_CELLS)
	$(call gating_bad_case,group_enable_19,$(GATING_PORT) --name "group enable" --plusargs test=group_enable --patch tests/gating/cases/group_enable_19.patch,expected lba .* group 19 )

# Start states: four-state from power-up with mbist_en high (also while test_mode falls), and
# random register start states. A random start shows a missed reset only where the drawn state
# matters, so many seeds are run. With the PR-3 fault planted, seeds 9, 14, 15 and 17 of the
# first 32 fail.
GATING_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
GATING_START = $(GATING_PORT) --plusargs test=start

gating-start: $(SIM_CELLS)
	$(GATING_RUN) $(GATING_START) start=mbist --name "four-state start with mbist_en high" --show $(GATING_PORT_SHOW) \
	  --work $(GATING_BUILD)/start_mbist --result $(GATING_BUILD)/start_mbist.result
	$(GATING_RUN) $(GATING_START) start=scan --name "four-state start from scan mode with mbist_en high" \
	  --show $(GATING_PORT_SHOW) --work $(GATING_BUILD)/start_scan --result $(GATING_BUILD)/start_scan.result
	@for seed in $(GATING_SEEDS); do \
	  for start in plain mbist scan; do \
	    $(GATING_RUN) $(GATING_START) start=$$start --random-start $$seed --name "random start $$seed, $$start" \
	      --work $(GATING_BUILD)/start_$${start}_$$seed --result $(GATING_BUILD)/start_$${start}_$$seed.result > /dev/null \
	      || { cat $(GATING_BUILD)/start_$${start}_$$seed.result; exit 1; }; \
	  done; \
	done
	@echo "PASS random start: $(words $(GATING_SEEDS)) seeds each for a plain start, mbist_en high at power-up and a start from scan mode" \
	  | tee $(GATING_BUILD)/start_random.result

gating-start-bad: $(SIM_CELLS)
	$(call gating_bad_case,start_pr3,$(GATING_START) start=mbist --random-start $(GATING_PR3_SEED) --name "random start $(GATING_PR3_SEED)$(comma) mbist" --patch $(GATING_PR3_PATCH),(journal word .* expected|$(GATING_PARTIAL)))

# Lockstep with release 1.0.1: both RTLs on the same random port stimulus. The release's RTL is
# read from git at run time. gating-lockstep keeps to the traffic that release 1.2 cannot move
# and compares every output in every cycle. gating-lockstep-transfers runs traffic that release
# 1.2 moves and compares each port's transfers, and every output up to the first cycle that
# release 1.2 may move.
GATING_RELEASE_COMMIT ?= 9d51895
GATING_LOCKSTEP_ARGS = --top lockstep_tb --bench tb/journal_model.sv tb/bench_traffic.sv tests/gating/lockstep_tb.sv \
  --tag LOCKSTEP --reference-prefix r101_ --timeout 120
GATING_LOCKSTEP = $(GATING_RUN) $(GATING_LOCKSTEP_ARGS) --reference $(GATING_RELEASE_COMMIT)
GATING_LOCKSTEP_SHOW := '^(reference RTL|mismatch|[0-9]+ commands|epochs applied|release 1.2 condition|first condition)'
# Seed 10 showed the late table free of release 1.2's first RTL (tests/gating/README.rst, Results)
GATING_LOCKSTEP_SEEDS ?= 1 2 3 10
GATING_TRANSFER_SEEDS ?= 1 2 3

gating-lockstep: $(SIM_CELLS)
	@status=0; for seed in $(GATING_LOCKSTEP_SEEDS); do \
	  $(GATING_LOCKSTEP) --name "lockstep with release 1.0.1, seed $$seed" --plusargs seed=$$seed --show $(GATING_LOCKSTEP_SHOW) \
	    --work $(GATING_BUILD)/lockstep_$$seed --result $(GATING_BUILD)/lockstep_$$seed.result || status=1; \
	done; exit $$status

gating-lockstep-bad: $(SIM_CELLS)
	$(call gating_bad_case,lockstep_input,$(GATING_LOCKSTEP_ARGS) --reference $(GATING_RELEASE_COMMIT) --name "lockstep with release 1.0.1" --plusargs seed=1 bad=input_bit,mismatches in)
	$(call gating_bad_case,lockstep_unguarded,$(GATING_LOCKSTEP_ARGS) --reference $(GATING_RELEASE_COMMIT) --name "lockstep with release 1.0.1" --plusargs seed=1 bad=unguarded,left the cycle-exact class)
	$(call gating_bad_case,lockstep_no_commit,$(GATING_LOCKSTEP_ARGS) --reference 0000000 --name "lockstep with a missing commit" --plusargs seed=1,git .*0000000)

gating-lockstep-transfers: $(SIM_CELLS)
	@status=0; for seed in $(GATING_TRANSFER_SEEDS); do \
	  $(GATING_LOCKSTEP) --name "transfers against release 1.0.1, seed $$seed" --plusargs seed=$$seed compare=transfers \
	    --show $(GATING_LOCKSTEP_SHOW) --work $(GATING_BUILD)/transfers_$$seed --result $(GATING_BUILD)/transfers_$$seed.result || status=1; \
	done; exit $$status

gating-lockstep-transfers-bad: $(SIM_CELLS)
	$(call gating_bad_case,transfers_input,$(GATING_LOCKSTEP_ARGS) --reference $(GATING_RELEASE_COMMIT) --name "transfers against release 1.0.1" --plusargs seed=1 compare=transfers bad=input_bit,transfers differ .*journal word)
	$(call gating_bad_case,transfers_link_word,$(GATING_LOCKSTEP_ARGS) --reference $(GATING_RELEASE_COMMIT) --name "transfers against release 1.0.1" --plusargs seed=1 compare=transfers bad=link_word,transfers differ .*epoch of group)
