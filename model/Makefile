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

# seed protocol errors into copies; each must fail with its own message
SEEDS := pipeline-age-mask pipeline-skid pipeline-row-order pipeline-grant-i1 \
  pipeline-grant-i2 messages-slot messages-row-order messages-record \
  messages-reservation messages-reservation-fit
seeded: | tools $(BUILD)
	@set -e; for s in $(SEEDS); do \
	  case $$s in \
	    pipeline-age-mask) src=pipeline; expr='s/ & age != hit then/ then/; s/ & w != hit then/ then/'; \
	      expect='invariant "append in flight only to a collecting group" failed';; \
	    pipeline-skid) src=pipeline; expr='s/skidCount < SKID "/skidCount < SKID - 1 "/'; \
	      expect='skid buffer overflow';; \
	    pipeline-row-order) src=pipeline; expr='s/return forall v: Way do !group\[w\].older\[v\] end;/return true;/'; \
	      expect='group offered before an older group of its row is granted';; \
	    pipeline-grant-i1) src=pipeline; expr='s/= i1.row & v != granted/= i1.row/'; \
	      expect='deadlock';; \
	    pipeline-grant-i2) src=pipeline; expr='s/i2.older\[v\] & v != granted/i2.older[v]/'; \
	      expect='deadlock';; \
	    messages-slot) src=messages; expr='s/if slot\[s\]\[c\].full | /if /'; \
	      expect='invariant "offered group held by exactly one answer or slot" failed';; \
	    messages-row-order) src=messages; expr='s/return !olderOfRow(s, b, w);/return true;/'; \
	      expect='group granted before an older group of its row';; \
	    messages-record) src=messages; expr='s/ | (refused\[s\]\[c\].valid & !sameGroup(refused\[s\]\[c\], b, w))//'; \
	      expect='refused group passed by a second batch of its slot';; \
	    messages-reservation) src=messages; expr='s/if reservedElsewhere(s, c) then/if false then/'; \
	      expect='grant to a slice reserved by another channel';; \
	    messages-reservation-fit) src=messages; expr='s/if !sliceBusy\[k\] | length > sliceRemaining(k) then/if false then/'; \
	      expect='reserving channel grants a batch that outlasts the reserved slice';; \
	  esac; \
	  echo "model: seeding $$s"; \
	  sed "$$expr" $(MODEL_DIR)/$$src.m > $(BUILD)/seed-$$s.m; \
	  if cmp -s $(MODEL_DIR)/$$src.m $(BUILD)/seed-$$s.m; then echo "model: seed $$s did not apply"; exit 1; fi; \
	  $(RUMUR) --threads $(THREADS) $(BUILD)/seed-$$s.m --output $(BUILD)/seed-$$s.c >/dev/null; \
	  $(CC) $(CFLAGS) -o $(BUILD)/seed-$$s $(BUILD)/seed-$$s.c -lpthread; \
	  rc=0; timeout $(TIME_LIMIT) $(BUILD)/seed-$$s > $(BUILD)/seed-$$s.log 2>&1 || rc=$$?; \
	  found=$$( { grep -A2 "error trace for the error" $(BUILD)/seed-$$s.log | sed -n 3p; \
	            grep "liveness property" $(BUILD)/seed-$$s.log; } || true); \
	  echo "$$found"; \
	  if [ $$rc -eq 0 ] || [ $$rc -ge 124 ] || ! printf '%s\n' "$$found" | grep -qF "$$expect"; then \
	    echo "model: seed $$s NOT caught as expected (exit $$rc, wanted: $$expect)"; exit 1; \
	  fi; \
	  echo "model: seed $$s caught"; \
	done

clean:
	rm -rf $(BUILD)
