# MURPHI MODELS
BUILD ?= build
MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CFLAGS := -O2 -mcx16
MODEL_NAMES := message pipeline turn

# Each number switches on one broken rule, and every one must be caught.
MESSAGE_FAULTS := 1 2 3 4 5 6 7 8
PIPELINE_FAULTS := 1 2 3 5 6
TURN_FAULTS := 1 2 3 4 5 6 7 8 9

MODEL_BAD := $(foreach f,$(MESSAGE_FAULTS),message-fault$(f)) \
             $(foreach f,$(PIPELINE_FAULTS),pipeline-fault$(f)) \
             $(foreach f,$(TURN_FAULTS),turn-fault$(f))

# The serialized lookup has no bound on the entries it loses, so this check must fail, and on its
# own assertion.
MODEL_EXPECTED_FAIL := turn-serial
SERIAL_BOUND := 3
$(MODEL_DIR)/turn-serial.caught: MODEL_EXPECT := serialized lookup at S1

.PHONY: model model-bad
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass) $(MODEL_EXPECTED_FAIL:%=$(MODEL_DIR)/%.caught)
	@cat $^

model-bad: $(MODEL_BAD:%=$(MODEL_DIR)/%.caught)
	@cat $^

# SOURCES WITH THE FAULT SWITCH SET
# The sed must change exactly the switch line, or the copy is refused.
define model_source
$(MODEL_DIR)/$(1)$(if $(filter 0,$(2)),,-fault$(2)).m: model/$(1).m
	@mkdir -p $$(@D)
	sed 's/^  FAULT : 0;/  FAULT : $(2);/' $$< > $$@
	@test "$$$$(grep -c '^  FAULT : $(2);' $$@)" = 1 || { echo "model: no FAULT switch in $$<"; rm -f $$@; exit 1; }
endef

$(foreach m,$(MODEL_NAMES),$(eval $(call model_source,$(m),0)))
$(foreach f,$(MESSAGE_FAULTS),$(eval $(call model_source,message,$(f))))
$(foreach f,$(PIPELINE_FAULTS),$(eval $(call model_source,pipeline,$(f))))
$(foreach f,$(TURN_FAULTS),$(eval $(call model_source,turn,$(f))))

$(MODEL_DIR)/turn-serial.m: model/turn.m
	@mkdir -p $(@D)
	sed 's/^  SERIAL_BOUND : 0;/  SERIAL_BOUND : $(SERIAL_BOUND);/' $< > $@
	@test "$$(grep -c '^  SERIAL_BOUND : $(SERIAL_BOUND);' $@)" = 1 || { echo "model: no SERIAL_BOUND switch in $<"; rm -f $@; exit 1; }

# VERIFIERS
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# RUNS
# A run that times out, crashes or prints no summary fails both ways.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	@rm -f $@
	@echo "model: running $* ($(MODEL_THREADS) threads, limit $(MODEL_SECONDS) s)"
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	wall=$$(( $$(date +%s) - start )); \
	explored=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_DIR)/$*.log | sed -e 's/^[[:space:]]*//' -e 's/\.$$//'); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log || [ -z "$$explored" ]; then \
	  echo "MODEL FAIL $*: exit $$status after $$wall s"; \
	  grep -A3 'error trace for the error' $(MODEL_DIR)/$*.log; \
	  echo "see $(MODEL_DIR)/$*.log"; \
	  exit 1; \
	fi; \
	echo "MODEL PASS $*: $$explored, wall $$wall s" > $@

$(MODEL_DIR)/%.caught: $(MODEL_DIR)/%.verifier
	@rm -f $@
	@echo "model: running $* (must fail)"
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	wall=$$(( $$(date +%s) - start )); \
	explored=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_DIR)/$*.log | sed -e 's/^[[:space:]]*//' -e 's/\.$$//'); \
	reason=$$(grep -A2 'error trace for the error' $(MODEL_DIR)/$*.log | sed -n '3s/^[[:space:]]*//p'); \
	if [ $$status -ne 1 ] || [ -z "$$reason" ] || [ -z "$$explored" ] || ! echo "$$reason" | grep -q "$(MODEL_EXPECT)"; then \
	  echo "MODEL NOT CAUGHT $*: exit $$status after $$wall s, $${reason:-no error trace}"; \
	  echo "see $(MODEL_DIR)/$*.log"; \
	  exit 1; \
	fi; \
	echo "MODEL CAUGHT $*: $$reason; $$explored, wall $$wall s" > $@
