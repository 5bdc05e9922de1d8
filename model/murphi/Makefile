# Murphi models of the retry rules

BUILD ?= $(abspath ../../build/murphi)
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

MODELS := link tracker

# Rules that each model can switch back to the specification's text
LINK_FIXES := IGNORE_BETWEEN_E_AND_R NACK_BELOW_FLOOR_STALE
TRACKER_FIXES := IGNORE_BETWEEN_E_AND_R NACK_BELOW_FLOOR_STALE FOLLOW_COMMIT \
                 RESYNC_ROOM_FROM_SEQ NOROOM_KEEPS_FLOOR CANCEL_ON_RELOAD

.PHONY: model variants clean $(MODELS)

model: $(MODELS)

$(BUILD):
	mkdir -p $@

$(MODELS): %: | $(BUILD)
	@echo "model: generating the $* verifier"
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $(BUILD)/$*.c $*.m
	$(CC) $(MODEL_CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@echo "model: checking $* (limit $(TIME_LIMIT) s)"
	@./run_check.sh $(BUILD)/$* $(TIME_LIMIT) pass

# Run each fix switched off, where an error is the expected result
variants: | $(BUILD)
	@failed=""; \
	for fix in $(LINK_FIXES); do \
	  ./variant.sh link $$fix $(BUILD) $(THREADS) $(TIME_LIMIT) || failed="$$failed link:$$fix"; \
	done; \
	for fix in $(TRACKER_FIXES); do \
	  ./variant.sh tracker $$fix $(BUILD) $(THREADS) $(TIME_LIMIT) || failed="$$failed tracker:$$fix"; \
	done; \
	if [ -n "$$failed" ]; then echo "model: variants without a counterexample:$$failed"; exit 1; fi; \
	echo "model: every variant found its counterexample"

clean:
	rm -rf $(BUILD)
