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
CI_STEPS := ci-tools ci-function ci-function-1g ci-sim ci-grade ci-place ci-equivalence ci-early ci-floorplan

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

# The 1.0 GHz grade's own configuration: its limits, its design file (the bench at 1.0 ns) and goals.
ci-function-1g: kit place
	signoff run $(SIGNOFF_CONFIG_1G) -D layout_def=$(BUILD)/layout/3_place.def \
	  --only design,bench,placement,goals --out $(BUILD)/signoff/function_1g -j 8

ci-sim: bench-sim

ci-grade: check-grade-record

ci-place: place layout-picture

ci-equivalence: place
	$(MAKE) --no-print-directory equivalence NETLIST=$(BUILD)/layout/3_place.v

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/layout/3_place.def --out $(BUILD)/signoff/early -j 8

ci-floorplan: floorplan-check layout-checks-test
	$(MAKE) --no-print-directory spare-cells CHECKS_SPARE_FINAL=
	$(MAKE) --no-print-directory spare-cells-test CHECKS_SPARE_FINAL=$(LAYOUT_DIR)/3_place.def

# POWER FEED POINTS
# The feed points under the bump pads follow the final M9 straps. The file is generated and committed,
# since the sign-off configuration includes it.
.PHONY: power-sources
power-sources: $(BUILD)/layout/final.def
	python3 scripts/bump_sources.py $< signoff/power_sources.toml

# RUN RECORDS
# runs/worst_paths.rst (850 MHz) and runs/worst_paths_1g.rst (1.0 GHz) are generated from a whole
# sign-off run's timing reports of each grade (SIGNOFF_RUN and SIGNOFF_RUN_1G, the last whole runs
# unless named) and the flow's report of the functional mode at SS at that grade. drc-windows lists
# the DRC windows that the whole run and every further seed's run under build/signoff/drc_seed* drew.
SIGNOFF_RUN ?= $(BUILD)/signoff/full
SIGNOFF_RUN_1G ?= $(BUILD)/signoff/full_1g
.PHONY: path-excerpts drc-windows
path-excerpts: $(BUILD)/layout/flow_timing.txt
	python3 scripts/path_excerpts.py $(SIGNOFF_RUN)/timing $(BUILD)/layout/timing_850_SS_func.rpt runs/worst_paths.rst
	python3 scripts/path_excerpts.py $(SIGNOFF_RUN_1G)/timing $(BUILD)/layout/timing_1000_SS_func.rpt runs/worst_paths_1g.rst

drc-windows:
	$(or $(PYTHON_EXE),python3) scripts/drc_windows.py $(BUILD)/layout/final.gds $(SIGNOFF_RUN) \
	  $(patsubst %/report.json,%,$(wildcard $(BUILD)/signoff/drc_seed*/report.json))

# BASE DIGEST
# The base layout of a metal-only change is recorded as the hashes of its final DEF, GDS and
# netlist, of the kit as the flow reads it, and the tools' versions. A change made on that layout
# starts only from a rebuild that matches the committed record.
BASE_DIGEST ?= eco/base_digest.txt
DIGEST_KIT = $(GDS_LEFS) $(GDS_CELLS) $(KIT_DIR)/lib/* $(KIT_DIR)/clock_trunk_rule.tcl

.PHONY: base-digest base-digest-check
base-digest: $(LAYOUT_DIR)/final.gds tool-versions
	python3 scripts/base_digest.py write $(BASE_DIGEST) $(LAYOUT_DIR) $(BUILD)/tool_versions.txt --kit $(DIGEST_KIT)

base-digest-check: $(LAYOUT_DIR)/final.gds tool-versions
	python3 scripts/base_digest.py check $(BASE_DIGEST) $(LAYOUT_DIR) $(BUILD)/tool_versions.txt --kit $(DIGEST_KIT)

# SIGN-OFF
# One layout is signed off at two speed grades of the core clock, each by a configuration of its
# own: 850 MHz (the specification's limits) and 1.0 GHz. The whole sign-off run of each grade on
# the routed design, then the project's own checks of what sign-off does not measure. Every step
# runs, and the target fails if any step fails. The two sign-off runs go side by side.
SIGNOFF_CONFIG_1G := signoff/snoop_filter_1g.toml
SIGNOFF_STEPS := signoff-runs scan-shift reset-check clock-check trunk-audit vt-share utilization spare-cells hold-derate base-digest-check
FINAL_NETLIST := $(BUILD)/layout/final.v
SIGNOFF_THREADS ?= 4
# Each run also reads the RTL's own synthesis (build/synth), which its equivalence, size and
# gate-level simulation checks name. SIGNOFF_FLAGS adds flags to the whole runs of make signoff,
# such as --record, which writes each grade's figures to runs/signoff.csv for the record check of
# later runs (make signoff SIGNOFF_FLAGS=--record, then commit the file).
SIGNOFF_FLAGS ?=
SIGNED_CHECKS := SCAN_NETLIST=$(FINAL_NETLIST) RESET_NETLIST=$(FINAL_NETLIST)

.PHONY: signoff signoff-runs signoff-850 signoff-1g
signoff: views
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step $(SIGNED_CHECKS); then \
	    passed=$$((passed + 1)); echo "SIGN-OFF $$step: pass"; \
	  else failed=$$((failed + 1)); echo "SIGN-OFF $$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-runs: views
	@$(MAKE) --no-print-directory -j 2 signoff-850 signoff-1g

signoff-850: views synth
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full -j $(SIGNOFF_THREADS) > $(BUILD)/signoff-850.log 2>&1; \
	  status=$$?; tail -n 3 $(BUILD)/signoff-850.log; exit $$status

signoff-1g: views synth
	signoff run $(SIGNOFF_CONFIG_1G) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full_1g -j $(SIGNOFF_THREADS) > $(BUILD)/signoff-1g.log 2>&1; \
	  status=$$?; tail -n 3 $(BUILD)/signoff-1g.log; exit $$status

# HAND-OFF PACKAGE
# build/handoff holds the layout's views, each signed-off grade's Liberty, constraints, and
# grade-derated timing and IR reports from a whole sign-off run that passed on this GDS, the trunk
# audit, and the grade and limits record, with the SHA-256 of each file in MANIFEST.sha256. A trunk
# audit that fails goes out with its report only while signoff/pending lists it as a miss.
# HANDOFF_RUNS names the runs, as GRADE=FOLDER, such as the release runs.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_RECORD := signoff/grade_record.txt doc/limits.rst
HANDOFF_RUNS ?= 850=$(BUILD)/signoff/full 1000=$(BUILD)/signoff/full_1g

.PHONY: handoff
handoff: views
	-$(MAKE) --no-print-directory trunk-audit
	$(CHECKS_PYTHON) scripts/handoff.py --views $(LAYOUT_DIR)/views --signoff $(HANDOFF_RUNS) \
	  --checks $(CHECKS_DIR) --record $(HANDOFF_RECORD) --pending signoff/pending --out $(HANDOFF_DIR)

# RELEASE
# After make signoff: the release run of sign-off for each grade, each in a folder of its own, side
# by side, and the hand-off package with those runs' reports.
RELEASE_RUNS := 850=$(BUILD)/signoff/release 1000=$(BUILD)/signoff/release_1g
.PHONY: release release-850 release-1g
release: views
	@$(MAKE) --no-print-directory -j 2 release-850 release-1g
	$(MAKE) --no-print-directory handoff HANDOFF_RUNS="$(RELEASE_RUNS)"

release-850: views synth
	signoff run $(SIGNOFF_CONFIG) --release --out $(BUILD)/signoff/release -j $(SIGNOFF_THREADS) > $(BUILD)/release-850.log 2>&1; \
	  status=$$?; tail -n 3 $(BUILD)/release-850.log; exit $$status

release-1g: views synth
	signoff run $(SIGNOFF_CONFIG_1G) --release --out $(BUILD)/signoff/release_1g -j $(SIGNOFF_THREADS) > $(BUILD)/release-1g.log 2>&1; \
	  status=$$?; tail -n 3 $(BUILD)/release-1g.log; exit $$status
