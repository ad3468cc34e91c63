BUILD := build
SHELL := /bin/bash

RTL_FILES := $(shell cat rtl/files.f 2>/dev/null)

.PHONY: all FORCE
all: place

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a fresh
# checkout with new file dates does not redo a stage whose inputs are the same.
$(BUILD)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

-include tools/synth.mk
-include tools/layout.mk
-include tools/sim.mk
-include tools/gate.mk
-include model/model.mk
-include flow/checks.mk

# CONTINUOUS INTEGRATION
# Every step runs, and the summary line counts the steps that passed and failed.
SIGNOFF_CONFIG := signoff/snoop_filter.toml
CI_STEPS := ci-tools ci-function ci-sim ci-grade ci-place ci-equivalence ci-early ci-floorplan

.PHONY: ci $(CI_STEPS)
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "CI $$step: pass"; \
	  else failed=$$((failed + 1)); echo "CI $$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-tools: check-tools

# The goals include the die area, which the placement check measures on the placed DEF.
ci-function: kit place
	signoff run $(SIGNOFF_CONFIG) -D layout_def=$(BUILD)/layout/3_place.def \
	  --only lock,design,bench,coverage,mutants,placement,goals --out $(BUILD)/signoff/function -j 8

ci-sim: bench-sim

ci-grade: check-grade-record

ci-place: place layout-picture

ci-equivalence: place
	$(MAKE) --no-print-directory equivalence NETLIST=$(BUILD)/layout/3_place.v

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/layout/3_place.def --out $(BUILD)/signoff/early -j 8

ci-floorplan: floorplan-check layout-checks-test

# POWER FEED POINTS
# The feed points under the bump pads follow the final M9 straps. The file is generated and committed,
# since the sign-off configuration includes it.
.PHONY: power-sources
power-sources: $(BUILD)/layout/final.def
	python3 scripts/bump_sources.py $< signoff/power_sources.toml

# RUN RECORDS
# runs/worst_paths.rst is generated from a whole sign-off run's timing reports (SIGNOFF_RUN, the last
# whole run unless named) and the flow's report of the functional mode at SS. drc-windows lists the
# DRC windows that the whole run and every further seed's run under build/signoff/drc_seed* drew.
SIGNOFF_RUN ?= $(BUILD)/signoff/full
.PHONY: path-excerpts drc-windows
path-excerpts: $(BUILD)/layout/flow_timing.txt
	python3 scripts/path_excerpts.py $(SIGNOFF_RUN)/timing $(BUILD)/layout/timing_SS_func.rpt runs/worst_paths.rst

drc-windows:
	$(or $(PYTHON_EXE),python3) scripts/drc_windows.py $(BUILD)/layout/final.gds $(SIGNOFF_RUN) $(wildcard $(BUILD)/signoff/drc_seed*)

# SIGN-OFF
# The whole sign-off run on the routed design, then the project's own checks of what sign-off does not
# measure. Every step runs, and the target fails if any step fails.
SIGNOFF_STEPS := signoff-run scan-shift reset-check clock-check trunk-audit vt-share utilization hold-derate
FINAL_NETLIST := $(BUILD)/layout/final.v

.PHONY: signoff signoff-run
signoff: views
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step SCAN_NETLIST=$(FINAL_NETLIST) RESET_NETLIST=$(FINAL_NETLIST); then \
	    passed=$$((passed + 1)); echo "SIGN-OFF $$step: pass"; \
	  else failed=$$((failed + 1)); echo "SIGN-OFF $$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-run: views
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full -j 8

# HAND-OFF PACKAGE
# build/handoff holds the views, the grade-derated timing and IR reports of a whole sign-off run
# that passed on this GDS, the trunk audit, and the grade and limits record, with the SHA-256 of
# each file in MANIFEST.sha256. SIGNOFF_RUN names another run's folder, such as a release run's.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_RECORD := signoff/grade_record.txt doc/limits.rst

.PHONY: handoff
handoff: views trunk-audit
	$(CHECKS_PYTHON) scripts/handoff.py --views $(LAYOUT_DIR)/views --signoff $(SIGNOFF_RUN) \
	  --checks $(CHECKS_DIR) --record $(HANDOFF_RECORD) --out $(HANDOFF_DIR)

# RELEASE
# After make signoff: the release run of sign-off, in a folder of its own, and the hand-off package
# with that run's reports.
RELEASE_RUN := $(BUILD)/signoff/release
.PHONY: release
release: views
	signoff run $(SIGNOFF_CONFIG) --release --out $(RELEASE_RUN) -j 8
	$(MAKE) --no-print-directory handoff SIGNOFF_RUN=$(RELEASE_RUN)
