# ============================================================================
# model.mk                 Murphi checks of the ordering protocol
# ============================================================================

MODEL_DIR     := build/model
MODEL_NAMES   := mou_protocol mou_pipeline
MODEL_SECONDS := 300
MODEL_THREADS := 4

# Protocol corrections to switch off, to replay a counterexample
MODEL_OFF ?=

.PHONY: model model-install

model:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed, run 'make model-install'" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@for name in $(MODEL_NAMES); do \
	  sed -e '' $(foreach fix,$(MODEL_OFF),-e 's/^\(  $(fix) *: *\)true;/\1false;/') \
	    formal/$$name.m > $(MODEL_DIR)/$$name.m || exit 1; \
	  rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$$name.c $(MODEL_DIR)/$$name.m || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	done
	@failed=0; for name in $(MODEL_NAMES); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -Eo '[0-9]+ states' $(MODEL_DIR)/$$name.log | tail -1); \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name TIMEOUT after $(MODEL_SECONDS) s"; failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "model: $$name FAIL ($$states, $$seconds s), see $(MODEL_DIR)/$$name.log"; \
	    grep -E 'failed|violated|deadlock' $(MODEL_DIR)/$$name.log | head -3; failed=1; \
	  else \
	    echo "model: $$name PASS ($$states, $$seconds s)"; \
	  fi; \
	done; exit $$failed

model-install:
	apt-get install -y rumur
