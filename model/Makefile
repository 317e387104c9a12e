# Murphi models of the journal protocol and the lookup pipeline

RUMUR ?= rumur
CC ?= cc
CFLAGS_MODEL ?= -std=c11 -O2 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= ../build/model

# Constant overrides, for example SET="LIST_FORWARD=false"
SET ?=

# The journal model runs at two sizes of its own settings and at the table's
# boundaries. journal has two slots, two places and two clk resets.
journal_link_set := CLK_RESETS=1 LINK_RESETS=2
journal_store_set := SLOTS=3 PLACES=3 CLK_RESETS=0 LINK_RESETS=1
journal_wrap_set := GROUPS=1 REGIONS=1 SLOTS=4 PLACES=3 CLK_RESETS=0 LINK_RESETS=1

# Three one-record groups fill three places while the marker is out, against
# a count scaled to 2 bits. journal_range has the seven places and 3-bit count.
journal_marker_set := GROUPS=3 REGIONS=1 WIDE_GROUP0=false LIMIT_GROUP0=1 SLOTS=3 PLACES=3 COUNT_RANGE=4 CLK_RESETS=1 LINK_RESETS=0
journal_range_set := GROUPS=1 REGIONS=1 WIDE_GROUP0=false LIMIT_GROUP0=1 SLOTS=7 PLACES=7 CLK_RESETS=1 LINK_RESETS=1

# The pipeline model runs without and with the two-region write.
pipeline_probe_set := MULTI_REGION=true

.PHONY: all journal pipeline clean
all: journal pipeline

# run NAME SOURCE SETTINGS
define run
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(BUILD)
	@cp $(2).m $(BUILD)/$(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $(BUILD)/$(1).m || { echo "$(1): no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(BUILD)/$(1).m; \
	done
	$(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS_MODEL) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@status=0; start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, no result within $(TIME_LIMIT) s"; exit 1; fi; \
	if grep -q "No error found" $(BUILD)/$(1).log && [ $$status -eq 0 ]; then \
	  echo "$(1): PASS, $$(grep -o '[0-9]* states' $(BUILD)/$(1).log | tail -1) in $$seconds s"; \
	else \
	  sed -n '/error trace for the error/,$$p' $(BUILD)/$(1).log | grep -v '^[a-z_]*\[.*\]\..*:Undefined$$'; \
	  echo "$(1): FAIL, see $(BUILD)/$(1).log"; exit 1; \
	fi
endef

journal:
	$(call run,journal,journal,$(SET))
	$(call run,journal_link,journal,$(journal_link_set) $(SET))
	$(call run,journal_store,journal,$(journal_store_set) $(SET))
	$(call run,journal_wrap,journal,$(journal_wrap_set) $(SET))
	$(call run,journal_marker,journal,$(journal_marker_set) $(SET))
	$(call run,journal_range,journal,$(journal_range_set) $(SET))

pipeline:
	$(call run,pipeline,pipeline,$(SET))
	$(call run,pipeline_probe,pipeline,$(pipeline_probe_set) $(SET))

# One run alone, for example make run-journal_wrap SET="CLOSING_FREE_ONCE=false"
.PHONY: run-journal run-pipeline
run-journal:
	$(call run,journal,journal,$(SET))

run-pipeline:
	$(call run,pipeline,pipeline,$(SET))

run-journal%:
	$(call run,journal$*,journal,$(journal$*_set) $(SET))

run-pipeline%:
	$(call run,pipeline$*,pipeline,$(pipeline$*_set) $(SET))

clean:
	rm -rf $(BUILD)
