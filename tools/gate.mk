# NETLIST SIMULATION IN POPPY: SCAN SHIFT AND RESET
GATE_DIR := $(BUILD)/dft_sim
SCAN_NETLIST ?= $(BUILD)/layout/3_place.v
SCAN_CHAINS ?= $(BUILD)/layout/scan_chains.txt
RESET_NETLIST ?= $(SCAN_NETLIST)
GATE_TIMEOUT_S ?= 1200
GATE_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The broken chain exchanges the scan inputs of flops 100 and 300 of chain 3.
SCAN_BREAK := 3 100 300

GATE_SIM = timeout $(GATE_TIMEOUT_S) poppy sim -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 --seed 1

.PHONY: scan-shift reset-check gate-models

# CELL MODELS
# The platform ships models of the RVT cells only. The LVT and SLVT cells have the same
# function, so their models are run-time copies with the threshold suffix renamed.
GATE_MODEL_SOURCE := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_MODEL_NAMES := asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 \
  asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty
GATE_MODELS := $(foreach vt,R L SL,$(foreach name,$(GATE_MODEL_NAMES),$(GATE_DIR)/models/$(name)_$(vt).v))

gate-models:
	@command -v poppy > /dev/null || { echo "gate: poppy is not installed"; exit 1; }
	@test -n "$(FLOW_HOME)" || { echo "gate: FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(GATE_DIR)/models
	@for name in $(GATE_MODEL_NAMES); do \
	  source=$(GATE_MODEL_SOURCE)/$$name.v; \
	  test -f $$source || { echo "gate: no cell model $$source"; exit 1; }; \
	  for vt in R L SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$source > $(GATE_DIR)/models/$${name}_$$vt.v || exit 1; \
	  done; \
	done

# $(1) bench, $(2) netlist, $(3) file list
define gate_list
	@{ printf -- '-v %s\n' $(GATE_MODELS); ls tb/models/*.sv; echo $(2); echo tb/gate/$(1).sv; } > $(3)
endef

# $(1) top, $(2) file list, $(3) log, $(4) plusargs
define gate_run
	@echo "gate: $(1) with $(2)"
	@$(GATE_SIM) -f $(2) --top $(1) $(4) > $(3) 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "gate: $(1) ran past $(GATE_TIMEOUT_S) s"; fi; \
	  echo $$status > $(3).status
endef

# SCAN SHIFT
# Every chain must return the pattern after exactly its listed length, with the
# polarity that the netlist's inverting stages give. The target then breaks one
# chain in a copy of the netlist, and the check must fail on that copy.
scan-shift: gate-models
	@test -f $(SCAN_NETLIST) || { echo "scan-shift: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan-shift: no chain list $(SCAN_CHAINS)"; exit 1; }
	@rm -f $(GATE_DIR)/scan_*
	$(GATE_PYTHON) scripts/scan_expect.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(GATE_DIR)/scan_expect.hex \
	  > $(GATE_DIR)/scan_expect.log
	@! grep ' comes from ' $(GATE_DIR)/scan_expect.log || { echo "scan-shift: the chain list and the netlist disagree"; exit 1; }
	$(call gate_list,scan_shift_tb,$(SCAN_NETLIST),$(GATE_DIR)/scan_files.f)
	$(call gate_run,scan_shift_tb,$(GATE_DIR)/scan_files.f,$(GATE_DIR)/scan_shift.log,+expected=$(GATE_DIR)/scan_expect.hex)
	@grep -E '^chain [0-9]+ listed' $(GATE_DIR)/scan_shift.log || true
	@test "$$(cat $(GATE_DIR)/scan_shift.log.status)" = 0 \
	  && test "$$(tail -n 1 $(GATE_DIR)/scan_shift.log)" = "SCAN SHIFT PASS" \
	  && test "$$(grep -cE '^chain [0-9]+ listed [0-9]+ measured [0-9]+ (true|inverting) pass$$' $(GATE_DIR)/scan_shift.log)" = 16 \
	  || { echo "scan-shift: FAIL, see $(GATE_DIR)/scan_shift.log"; exit 1; }

	$(GATE_PYTHON) scripts/scan_break.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BREAK) $(GATE_DIR)/scan_broken.v
	$(GATE_PYTHON) scripts/scan_expect.py $(GATE_DIR)/scan_broken.v $(SCAN_CHAINS) $(GATE_DIR)/scan_broken.hex \
	  > $(GATE_DIR)/scan_broken_expect.log
	@grep ' comes from ' $(GATE_DIR)/scan_broken_expect.log || true
	$(call gate_list,scan_shift_tb,$(GATE_DIR)/scan_broken.v,$(GATE_DIR)/scan_broken_files.f)
	$(call gate_run,scan_shift_tb,$(GATE_DIR)/scan_broken_files.f,$(GATE_DIR)/scan_broken.log,+expected=$(GATE_DIR)/scan_broken.hex)
	@test "$$(cat $(GATE_DIR)/scan_broken.log.status)" = 1 \
	  && grep -q '^ERROR: .*SCAN SHIFT FAIL: 1 of 16 chains' $(GATE_DIR)/scan_broken.log \
	  && grep -E '^chain $(word 1,$(SCAN_BREAK)) listed .* FAIL' $(GATE_DIR)/scan_broken.log \
	  || { echo "scan-shift: the broken chain was not caught, see $(GATE_DIR)/scan_broken.log"; exit 1; }
	@echo "scan-shift: 16 chains pass, and the copy with chain $(word 1,$(SCAN_BREAK)) broken fails"

# RESET
# From an all-unknown start, with both resets held for 16 pclk cycles, no control
# output may be unknown after the release. The target then ties the first stage of
# the core reset synchronizer high in a copy, and the check must fail on that copy.
reset-check: gate-models
	@test -f $(RESET_NETLIST) || { echo "reset-check: no netlist $(RESET_NETLIST)"; exit 1; }
	@rm -f $(GATE_DIR)/reset_*
	$(call gate_list,reset_check_tb,$(RESET_NETLIST),$(GATE_DIR)/reset_files.f)
	$(call gate_run,reset_check_tb,$(GATE_DIR)/reset_files.f,$(GATE_DIR)/reset_check.log,)
	@grep -E '^reset check|^  [a-z0-9_]+ in reset' $(GATE_DIR)/reset_check.log || true
	@test "$$(cat $(GATE_DIR)/reset_check.log.status)" = 0 \
	  && test "$$(tail -n 1 $(GATE_DIR)/reset_check.log)" = "RESET CHECK PASS" \
	  && test "$$(grep -cE '^  [a-z0-9_]+ in reset .*: pass$$' $(GATE_DIR)/reset_check.log)" = 10 \
	  || { echo "reset-check: FAIL, see $(GATE_DIR)/reset_check.log"; exit 1; }

	sed -E "/^ *[A-Za-z0-9_]+ \\\\u_core_reset_sync\.stage_first/,/;/ s/\.D\([^)]*\)/.D(1'b1)/" \
	  $(RESET_NETLIST) > $(GATE_DIR)/reset_cut.v
	@test "$$(diff $(RESET_NETLIST) $(GATE_DIR)/reset_cut.v | grep -c "^> *\.D(1'b1)")" = 1 \
	  || { echo "reset-check: the core reset synchronizer was not found in $(RESET_NETLIST)"; exit 1; }
	$(call gate_list,reset_check_tb,$(GATE_DIR)/reset_cut.v,$(GATE_DIR)/reset_cut_files.f)
	$(call gate_run,reset_check_tb,$(GATE_DIR)/reset_cut_files.f,$(GATE_DIR)/reset_cut.log,)
	@test "$$(cat $(GATE_DIR)/reset_cut.log.status)" = 1 \
	  && grep -q '^ERROR: .*RESET CHECK FAIL' $(GATE_DIR)/reset_cut.log \
	  && grep -E '^  [a-z0-9_]+ in reset .*: FAIL$$' $(GATE_DIR)/reset_cut.log \
	  || { echo "reset-check: the cut reset was not caught, see $(GATE_DIR)/reset_cut.log"; exit 1; }
	@echo "reset-check: every control output is known after reset, and the copy with the core reset cut fails"
