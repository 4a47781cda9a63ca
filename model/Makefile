# Protocol models

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(MODEL_DIR)/../build/model
RUMUR := rumur
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16
THREADS := 2
TIME_LIMIT := 300

MODELS := messages pipeline

.PHONY: all check seeded tools clean

all: check

# install the model checker
tools:
	@command -v $(RUMUR) >/dev/null || { \
	  echo "model: installing rumur"; \
	  apt-get update -q && apt-get install -y -q rumur; }
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur missing"; exit 1; }

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: $(MODEL_DIR)/%.m | tools $(BUILD)
	@echo "model: generating $*"
	$(RUMUR) --threads $(THREADS) $< --output $@

$(BUILD)/%: $(BUILD)/%.c
	@echo "model: compiling $*"
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# run each checker; a time-out or any error fails
check: $(addprefix $(BUILD)/,$(MODELS))
	@set -e; for m in $(MODELS); do \
	  echo "model: checking $$m"; \
	  start=$$(date +%s); \
	  rc=0; timeout $(TIME_LIMIT) $(BUILD)/$$m > $(BUILD)/$$m.log 2>&1 || rc=$$?; \
	  end=$$(date +%s); \
	  grep -E "cover|states, .* rules fired" $(BUILD)/$$m.log || true; \
	  if [ $$rc -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$m.log; then \
	    echo "model: $$m FAILED (exit $$rc), see $(BUILD)/$$m.log"; exit 1; \
	  fi; \
	  echo "model: $$m passed in $$((end - start)) s"; \
	done

# seed protocol errors into copies and expect each to be caught
SEEDS := pipeline-age-mask pipeline-skid messages-slot
seeded: | tools $(BUILD)
	@set -e; for s in $(SEEDS); do \
	  case $$s in \
	    pipeline-age-mask) src=pipeline; expr='s/ & age != hit then/ then/; s/ & w != hit then/ then/';; \
	    pipeline-skid) src=pipeline; expr='s/skidCount < SKID "/skidCount < SKID - 1 "/';; \
	    messages-slot) src=messages; expr='s/if slot\[s\]\[c\].full then/if false then/';; \
	  esac; \
	  echo "model: seeding $$s"; \
	  sed "$$expr" $(MODEL_DIR)/$$src.m > $(BUILD)/seed-$$s.m; \
	  if cmp -s $(MODEL_DIR)/$$src.m $(BUILD)/seed-$$s.m; then echo "model: seed $$s did not apply"; exit 1; fi; \
	  $(RUMUR) --threads $(THREADS) $(BUILD)/seed-$$s.m --output $(BUILD)/seed-$$s.c >/dev/null; \
	  $(CC) $(CFLAGS) -o $(BUILD)/seed-$$s $(BUILD)/seed-$$s.c -lpthread; \
	  if timeout $(TIME_LIMIT) $(BUILD)/seed-$$s > $(BUILD)/seed-$$s.log 2>&1; then \
	    echo "model: seed $$s NOT caught"; exit 1; \
	  fi; \
	  grep -A2 "error trace for" $(BUILD)/seed-$$s.log | sed -n 3p; \
	  echo "model: seed $$s caught"; \
	done

clean:
	rm -rf $(BUILD)
