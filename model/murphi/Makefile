# ----------------------------------------------------------------------------
# Makefile : model checking runs of the combining protocol
# ----------------------------------------------------------------------------

BUILD   ?= ../../build/model
THREADS ?= 4
LIMIT   ?= 300
CC      ?= gcc

# ============================================================================
# Sizes
# ============================================================================

# run name : model : constant overrides (NAME=VALUE, applied to the const block)
RUNS = messages_p2e2k2 messages_p2e1k3 messages_p3e2k1 group_e2b3 group_e2b2_long

messages_p2e2k2_MODEL = messages
messages_p2e2k2_SET   = PARTS=2 ENTRIES=2 KEYS=2 WORDS=2
messages_p2e1k3_MODEL = messages
messages_p2e1k3_SET   = PARTS=2 ENTRIES=1 KEYS=3 WORDS=2
messages_p3e2k1_MODEL = messages
messages_p3e2k1_SET   = PARTS=3 ENTRIES=2 KEYS=1 WORDS=2
group_e2b3_MODEL      = group_pipeline
group_e2b3_SET        = ENTRIES=2 BLOCKS=3 LONG_BLOCKS=1 GRANT_STALLS=true
group_e2b2_long_MODEL = group_pipeline
group_e2b2_long_SET   = ENTRIES=2 BLOCKS=2 LONG_BLOCKS=2 GRANT_STALLS=false

messages_DEADLOCK       = stuck
group_pipeline_DEADLOCK = off

# ============================================================================
# Rules
# ============================================================================

.PHONY: model clean $(RUNS)

model: $(RUNS)

$(RUNS):
	@command -v rumur > /dev/null || { echo "FAIL $@: rumur not found"; exit 1; }
	@mkdir -p $(BUILD)
	@cp $($@_MODEL).m $(BUILD)/$@.m
	@for setting in $($@_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -Eq "^  $$name +:" $(BUILD)/$@.m || { echo "FAIL $@: no constant $$name"; exit 1; }; \
	  sed -i -E "s/^(  $$name +: ).*;/\1$$value;/" $(BUILD)/$@.m; \
	done
	@rumur --quiet --deadlock-detection $($($@_MODEL)_DEADLOCK) --threads $(THREADS) \
	  --output $(BUILD)/$@.c $(BUILD)/$@.m
	@$(CC) -std=c11 -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@timeout $(LIMIT) $(BUILD)/$@ --colour off > $(BUILD)/$@.log 2>&1; \
	  status=$$?; \
	  summary=$$(grep -E "states, .* rules fired" $(BUILD)/$@.log | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$@.log; then \
	    echo "PASS $@: $$summary"; \
	  elif [ $$status -eq 124 ]; then \
	    echo "FAIL $@: no result within $(LIMIT) s"; exit 1; \
	  else \
	    echo "FAIL $@: see $(BUILD)/$@.log"; \
	    grep -A2 "error trace for the error" $(BUILD)/$@.log | tail -1; exit 1; \
	  fi

clean:
	rm -rf $(BUILD)
