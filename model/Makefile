# ============================================================================
# Makefile : Murphi models, reference self-test and queueing run
# ============================================================================

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT      := $(abspath $(MODEL_DIR)/..)
BUILD     := $(ROOT)/build/model

RUMUR       = rumur
CC          = gcc
PYTHON      = python3
RUMUR_FLAGS = --threads 4 --deadlock-detection off --pack-state off
CFLAGS      = -O2 -mcx16

MODELS := hfe_messages hfe_rmw

.PHONY: model murphi reference queue

model: murphi reference queue

# ----------------------------------------------------------------------------
# Murphi models, each checked to the end of its state space
# ----------------------------------------------------------------------------

murphi: $(MODELS:%=$(BUILD)/%)
	@status=0; \
	for name in $(MODELS); do \
	  start=$$(date +%s); \
	  if $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states,' $(BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  echo "MODEL $$name $$result: $$states wall $$(( $$(date +%s) - start )) s, log $(BUILD)/$$name.log"; \
	done; \
	exit $$status

$(BUILD)/%: $(MODEL_DIR)/%.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

$(BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Reference model self-test and the queueing table
# ----------------------------------------------------------------------------

reference:
	@cd $(ROOT) && if $(PYTHON) -m model.hfe_ref --selftest; then echo "MODEL hfe_ref PASS"; \
	else echo "MODEL hfe_ref FAIL"; exit 1; fi

queue:
	@cd $(ROOT) && if $(PYTHON) -m model.hfe_queue --csv runs/queue_model.csv; then echo "MODEL hfe_queue PASS"; \
	else echo "MODEL hfe_queue FAIL"; exit 1; fi
