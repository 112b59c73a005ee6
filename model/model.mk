# ============================================================================
# model.mk
# Murphi protocol model runs with rumur
# ============================================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_FAULTS  := tests/cases/model_faults.txt
MODEL_TIMEOUT := 2400
MODEL_THREADS := 4
RUMUR         := rumur
MODEL_CC      := gcc
MODEL_CFLAGS  := -O2 -mcx16
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --pack-state off

# Model and the switches flipped for each run, - for none
MODEL_RUNS    := messages:ONE_HOME_WAY,SPILL_STARTS_DISABLED \
                 messages:ONE_HOME_WAY,DISCARD_EVICTS_NEXT \
                 messages:SPILL_STARTS_DISABLED,DISCARD_EVICTS_NEXT pipeline:-

.PHONY: model model-faults

# ============================================================================
# One run
# ============================================================================

# Expects model, switches and name in the shell. Copies the model, flips each
# switch, builds the verifier and runs it under the time limit. Leaves the
# exit code in code and the run time in seconds in elapsed.
define model_build
work=$(MODEL_BUILD)/$$name; \
rm -rf $$work; \
mkdir -p $$work; \
code=2; \
elapsed=0; \
if cp $(MODEL_SOURCE)/$$model.m $$work/model.m; then \
  for switch in $$(echo $$switches | tr ',' ' '); do \
    [ "$$switch" = - ] && continue; \
    if ! grep -q "^  $$switch *:" $$work/model.m; then \
      echo "$$name: model has no switch $$switch"; \
      rm -f $$work/model.m; \
    fi; \
    [ -f $$work/model.m ] && sed -i "/^  $$switch *:/{s/: true;/: false;/;t;s/: false;/: true;/}" $$work/model.m; \
  done; \
fi; \
if [ -f $$work/model.m ] && \
   $(RUMUR) $(RUMUR_FLAGS) --output $$work/model.c $$work/model.m > $$work/rumur.log 2>&1 && \
   $(MODEL_CC) $(MODEL_CFLAGS) -o $$work/verifier $$work/model.c -lpthread > $$work/cc.log 2>&1; then \
  start=$$(date +%s); \
  timeout $(MODEL_TIMEOUT) $$work/verifier > $$work/verifier.log 2>&1; \
  code=$$?; \
  elapsed=$$(( $$(date +%s) - start )); \
else \
  echo "$$name: rumur or the C compiler failed, see $$work"; \
fi; \
states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$work/verifier.log 2>/dev/null | tail -1)
endef

# ============================================================================
# Targets
# ============================================================================

model:
	@mkdir -p $(MODEL_BUILD)
	@passed=0; failed=0; \
	for run in $(MODEL_RUNS); do \
	  model=$${run%%:*}; \
	  switches=$${run#*:}; \
	  name=$$model; \
	  [ "$$switches" != - ] && name=$$model-$$(echo $$switches | tr 'A-Z,' 'a-z-' | tr '_' '-'); \
	  $(model_build); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $$work/verifier.log && \
	     grep -q 'State Space Explored' $$work/verifier.log; then \
	    echo "model $$name: completed, no error, $$states, $${elapsed} s"; \
	    passed=$$((passed + 1)); \
	  elif [ $$code -eq 124 ]; then \
	    echo "model $$name: FAILED, timed out after $(MODEL_TIMEOUT) s"; \
	    failed=$$((failed + 1)); \
	  else \
	    echo "model $$name: FAILED (exit $$code), see $$work/verifier.log"; \
	    grep -A2 'error trace for' $$work/verifier.log | sed 's/^/  /'; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "model: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

model-faults:
	@mkdir -p $(MODEL_BUILD)
	@grep -v '^#' $(MODEL_FAULTS) | grep -v '^ *$$' > $(MODEL_BUILD)/faults.list
	@[ -s $(MODEL_BUILD)/faults.list ] || { echo "model-faults: no faults listed"; exit 1; }
	@passed=0; failed=0; \
	while read -r model switches expected; do \
	  name=fault-$$model-$$(echo $$switches | tr 'A-Z,' 'a-z-' | tr '_' '-'); \
	  $(model_build); \
	  if [ $$code -ne 0 ] && [ $$code -ne 124 ] && [ $$code -ne 2 ] && \
	     grep -q 'error(s) found' $$work/verifier.log && \
	     grep -qF "$$expected" $$work/verifier.log; then \
	    echo "fault $$switches in $$model: caught, $$expected, $$states"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "fault $$switches in $$model: NOT CAUGHT (exit $$code), see $$work/verifier.log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(MODEL_BUILD)/faults.list; \
	echo "model-faults: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
