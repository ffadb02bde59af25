# Protocol models (Murphi, checked with rumur), run from the repository root

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

# Each run is a source model with some of its constants changed.
MODEL_RUNS := messages messages_stray messages_carry messages_idle \
  drain drain_rule drain_streams drain_deep drain_skid2 drain_rule_skid3

model_messages_SOURCE := messages
model_messages_SET :=
model_messages_stray_SOURCE := messages
model_messages_stray_SET := ERROR_BUDGET=0 STRAY_BUDGET=1
model_messages_carry_SOURCE := messages
model_messages_carry_SET := MISALIGNED=true TAGS=4 RESERVE=2 BEATS=1 COPIES=1
model_messages_idle_SOURCE := messages
model_messages_idle_SET := STREAMS=3 TAGS=4 COPIES=1 SLOTS=3 BEATS=1 ERROR_BUDGET=0
model_drain_SOURCE := drain
model_drain_SET := PROGRESS=false
model_drain_rule_SOURCE := drain
model_drain_rule_SET := BANK_RULE=true
model_drain_streams_SOURCE := drain
model_drain_streams_SET := STREAMS=2 TAGS=3 DEPTH=1
model_drain_deep_SOURCE := drain
model_drain_deep_SET := TAGS=7 MAX_BEATS=1 MAX_FIRST_BANK=0 DEPTH=5
model_drain_skid2_SOURCE := drain
model_drain_skid2_SET := TAGS=6 MAX_BEATS=1 MAX_FIRST_BANK=0 SKID=2 DEPTH=2
model_drain_rule_skid3_SOURCE := drain
model_drain_rule_skid3_SET := BANK_RULE=true TAGS=7 MAX_BEATS=1 MAX_FIRST_BANK=0 SKID=3 DEPTH=3

.PHONY: model $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))

$(addprefix model-,$(MODEL_RUNS)): model-%:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@cp model/$(model_$*_SOURCE).m $(MODEL_BUILD)/$*.m
	@for setting in $(model_$*_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  test "$$(grep -c "^  $$name: " $(MODEL_BUILD)/$*.m)" = 1 \
	    || { echo "model $*: constant $$name not found once in model/$(model_$*_SOURCE).m"; exit 1; }; \
	  sed -i -E "s/^(  $$name: )[^;]*;/\1$$value;/" $(MODEL_BUILD)/$*.m; \
	done
	@$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off \
	  --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	@$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n -E 's/^[[:space:]]*([0-9]+) states, [0-9]+ rules fired.*/\1/p' $(MODEL_BUILD)/$*.log); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, no result within $(MODEL_TIME_LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log || [ -z "$$states" ]; then \
	  grep -m 1 -E 'Assertion failed|failed$$|violated|not hit|read of undefined' $(MODEL_BUILD)/$*.log; \
	  echo "model $*: FAIL after $$seconds s, see $(MODEL_BUILD)/$*.log"; exit 1; \
	else \
	  echo "model $*: $$states states, $$seconds s, no error"; \
	fi
