# Murphi models

MODEL_DIR := build/models
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -mcx16

# pipelines_pages is the pipeline model at one circuit and six pages. Covers
# named for one size are left out of the other.
MODELS := messages pipelines pipelines_pages
PAGES_SIZE := -e 's/^\( *CIRCUITS:\) 2;/\1 1;/' \
	-e 's/^\( *PAGES:\) 3;/\1 6;/' \
	-e 's/^\( *RESYNC_DESCRIPTORS:\) true;/\1 false;/' \
	-e 's/^\( *SLIPS:\) false;/\1 true;/' \
	-e '/cover "[^"]*(two circuits)"/d'

# Each rule constant, set to false, must bring back its counterexample.
# Constants joined by + are set to false together. The push's wait for a
# chase is shown on release 1.1's allocator, because release 1.2's does not
# reach that case at the model sizes.
MODEL_DECISIONS := \
	messages:NEW_STREAM_WAITS_FOR_LINKS \
	messages:DISABLE_SKIPS_INACTIVE \
	messages:WALKER_CLEARS_RESTART_PENDING \
	pipelines:BYPASS_REGISTER \
	pipelines:PORT0_FORWARDING \
	pipelines:INACTIVE_REQUEST_WRITES_NOTHING \
	pipelines_pages:FREE_QUEUE_REFILL+PUSH_WAITS_FOR_CHASE \
	pipelines_pages:CHASE_WAITS_FOR_CHASE \
	pipelines_pages:ARRIVAL_TAKES_FIRST \
	pipelines_pages:RECYCLE_POPS_FREE_QUEUE

.PHONY: model model-decisions $(addprefix model-,$(MODELS))
.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c

# Each verifier takes 4 threads, so the runs go one at a time even under -j.
.NOTPARALLEL: model
model: $(addprefix model-,$(MODELS)) model-decisions

$(MODEL_DIR)/messages.m: model/messages.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_DIR)/pipelines.m: model/pipelines.m
	@mkdir -p $(@D)
	sed '/cover "[^"]*(six pages)"/d' $< > $@

$(MODEL_DIR)/pipelines_pages.m: model/pipelines.m
	@mkdir -p $(@D)
	sed $(PAGES_SIZE) $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq 4 || { echo "pipelines_pages: size constants not found"; rm -f $@; exit 1; }

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run a verifier, keep its log, and fail on an error or on the time limit.
$(addprefix model-,$(MODELS)): model-%: $(MODEL_DIR)/%.bin
	@echo "model $*: checking, limit $(MODEL_TIME_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) ./$< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -A2 "error trace for" $(MODEL_DIR)/$*.log; \
	grep -E "states, .* rules fired" $(MODEL_DIR)/$*.log; \
	echo "model $*: exit $$status after $$((end - start)) s, log in $(MODEL_DIR)/$*.log"; \
	test $$status -eq 0

model-decisions: $(addprefix $(MODEL_DIR)/,$(addsuffix .m,$(MODELS)))
	@mkdir -p $(MODEL_DIR)/decisions
	@failed=0; \
	for item in $(MODEL_DECISIONS); do \
	  name=$${item%%:*}; constants=$$(echo $${item##*:} | tr + ' '); \
	  base=$(MODEL_DIR)/decisions/$${name}_$$(echo $$constants | tr ' ' _); \
	  echo "model $$name with $$(echo $$constants | sed 's/ / and /g') false: expecting a counterexample"; \
	  cp $(MODEL_DIR)/$$name.m $$base.m; \
	  missing=0; \
	  for constant in $$constants; do \
	    grep -q "^ *$$constant: true;" $$base.m || { echo "  $$constant not found"; missing=1; }; \
	    sed -i "s/^\( *$$constant:\) true;/\1 false;/" $$base.m; \
	  done; \
	  [ $$missing -eq 0 ] || { failed=1; continue; }; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --output $$base.c $$base.m \
	    && $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.bin $$base.c -lpthread \
	    || { echo "  build failed"; failed=1; continue; }; \
	  timeout $(MODEL_TIME_LIMIT) $$base.bin > $$base.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "error trace for" $$base.log; then \
	    grep -A2 "error trace for" $$base.log | tail -1; \
	  else \
	    echo "  no counterexample (exit $$status), log in $$base.log"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
