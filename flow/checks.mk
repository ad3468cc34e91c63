# LAYOUT CHECKS
LAYOUT_DIR ?= $(BUILD)/layout
CHECKS_DIR ?= $(BUILD)/checks
CHECKS_DEF ?= $(LAYOUT_DIR)/final.def
CHECKS_NETLIST ?= $(LAYOUT_DIR)/final.v
# An empty CHECKS_SPEF times the DEF on parasitics estimated from placement, and {corner} in it
# stands for the corner where each corner has its own file.
CHECKS_SPEF ?= $(LAYOUT_DIR)/final.spef
CHECKS_SDC ?= flow/constraints/snoop_filter.sdc
CHECKS_VT_INPUT ?= $(CHECKS_DEF)
CHECKS_OPENROAD ?= openroad
CHECKS_PYTHON ?= $(or $(PYTHON_EXE),python3) -B
CHECKS_INPUTS = CHECK_DEF=$(CHECKS_DEF) CHECK_NETLIST=$(CHECKS_NETLIST) CHECK_SPEF=$(CHECKS_SPEF)

# Each check writes $(CHECKS_DIR)/NAME.txt, whose first line is NAME: PASS or NAME: FAIL. A run
# that stops without its result gets a FAIL result that points to its log.
# run_check: result name, command that writes $(CHECKS_DIR)/NAME.txt
define run_check
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/$(1).txt
	@$(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	if [ ! -s $(CHECKS_DIR)/$(1).txt ] || { [ $$status -ne 0 ] && ! head -1 $(CHECKS_DIR)/$(1).txt | grep -qx '$(1): FAIL'; }; then \
	  { echo '$(1): FAIL'; echo "error: stopped with exit status $$status, see $(CHECKS_DIR)/$(1).log"; \
	    grep -E 'Error|ERROR|Traceback' $(CHECKS_DIR)/$(1).log | head -3; } > $(CHECKS_DIR)/$(1).txt; \
	fi
endef

# check_verdict: result name, command that prints the result (cat if empty)
define check_verdict
	@$(or $(2),cat) $(CHECKS_DIR)/$(1).txt
	@head -1 $(CHECKS_DIR)/$(1).txt | grep -qx '$(1): PASS'
endef

# expect_failure: result name, pattern that the damage must bring into the result, command that
# prints the result (cat if empty)
define expect_failure
	@$(or $(3),cat) $(CHECKS_DIR)/$(1).txt
	@head -1 $(CHECKS_DIR)/$(1).txt | grep -qx '$(1): FAIL' || { echo '$(1): the check passed a damaged input'; exit 1; }
	@grep -qE -- '$(2)' $(CHECKS_DIR)/$(1).txt || { echo '$(1): the check failed, but not on the damage'; exit 1; }
endef

.PHONY: layout-checks clock-check trunk-audit vt-share utilization spare-cells hold-derate \
  layout-checks-damaged clock-check-test trunk-audit-test vt-share-test utilization-test spare-cells-test hold-derate-test
layout-checks: clock-check trunk-audit vt-share utilization spare-cells hold-derate
layout-checks-damaged: clock-check-test trunk-audit-test vt-share-test utilization-test spare-cells-test hold-derate-test

# CLOCK TREE
# clock_session: corner, result name, inputs
clock_session = CHECK_CORNER=$(1) CHECK_REPORT=$(CHECKS_DIR)/$(2).txt $(3) \
  $(CHECKS_OPENROAD) -exit -no_init scripts/clock_check.tcl

clock-check:
	$(call run_check,clock-check-SS,$(call clock_session,SS,clock-check-SS,$(CHECKS_INPUTS)))
	$(call run_check,clock-check-TT,$(call clock_session,TT,clock-check-TT,$(CHECKS_INPUTS)))
	$(call run_check,clock-check-FF,$(call clock_session,FF,clock-check-FF,$(CHECKS_INPUTS)))
	@verdict=PASS; for corner in SS TT FF; do \
	  head -1 $(CHECKS_DIR)/clock-check-$$corner.txt | grep -qx "clock-check-$$corner: PASS" || verdict=FAIL; \
	done; \
	{ echo "clock-check: $$verdict"; cat $(CHECKS_DIR)/clock-check-SS.txt $(CHECKS_DIR)/clock-check-TT.txt \
	  $(CHECKS_DIR)/clock-check-FF.txt; } > $(CHECKS_DIR)/clock-check.txt
	$(call check_verdict,clock-check)

# One bank register is moved to the far end of the L, away from its leaf buffer, which puts a long
# wire in front of its clock pin. It must show up as the latest sink, and the check must fail.
clock-check-test:
	@mkdir -p $(CHECKS_DIR)
	awk '!moved && $$3 ~ /^SDFH/ && $$2 ~ /^u_bank[0-9]/ && match($$0, /PLACED \( [0-9]+ [0-9]+ \)/) { \
	  split(substr($$0, RSTART + 9, RLENGTH - 11), at, " "); \
	  $$0 = substr($$0, 1, RSTART - 1) "PLACED ( " (at[1] < 120960 ? "238000 2000" : "3000 148000") " )" substr($$0, RSTART + RLENGTH); \
	  moved = 1; print $$2 > "$(CHECKS_DIR)/clock-check-moved.txt" } { print }' $(CHECKS_DEF) > $(CHECKS_DIR)/clock-check-bad.def
	$(call run_check,clock-check-bad,$(call clock_session,TT,clock-check-bad,CHECK_DEF=$(CHECKS_DIR)/clock-check-bad.def CHECK_SPEF=))
	$(call expect_failure,clock-check-bad,^clk .*FAIL$$)
	@moved=$$(tr -d '\\' < $(CHECKS_DIR)/clock-check-moved.txt); \
	sed -n '/^clk latest:/{n;p}' $(CHECKS_DIR)/clock-check-bad.txt | grep -qF "$$moved/CLK" \
	  || { echo "clock-check-bad: the moved register $$moved is not the latest sink"; exit 1; }

# TRUNK AUDIT
# Below M6 a trunk net may carry only the via stack at each of its pins: the vias that climb from
# the pin, each overlapping the pin or the via below it, the wires and patches that lie within the
# pin and that via metal, and patches smaller than the layer's minimum area on the via metal. Every
# other piece below M6 or above M7 fails the audit, and the report gives the wire below M6 by layer.
# The console shows the report without its indented list of offending pieces.
TRUNK_SUMMARY := sed '/^  /d'

trunk-audit:
	$(call run_check,trunk-audit,$(CHECKS_PYTHON) scripts/trunk_audit.py $(CHECKS_DEF) $(CHECKS_DIR)/trunk-audit.txt)
	$(call check_verdict,trunk-audit,$(TRUNK_SUMMARY))

# The first M7 segment of the clock port's net is moved to M3. The small case must pass as it is,
# and fail with an M4 wire and an M5 wire 0.9 um long added at the root buffer's output stack.
TRUNK_CASE := tests/cases/trunk_small.def

trunk-audit-test:
	@mkdir -p $(CHECKS_DIR)
	awk '/^    - clk \( PIN clk \)/ { inside = 1 } inside && !done && /NEW M7 / { sub(/NEW M7 /, "NEW M3 "); done = 1 } \
	  /;$$/ { inside = 0 } { print }' $(CHECKS_DEF) > $(CHECKS_DIR)/trunk-audit-bad.def
	@! cmp -s $(CHECKS_DEF) $(CHECKS_DIR)/trunk-audit-bad.def || { echo "trunk-audit-test: no M7 segment on the clk net"; exit 1; }
	$(call run_check,trunk-audit-bad,$(CHECKS_PYTHON) scripts/trunk_audit.py $(CHECKS_DIR)/trunk-audit-bad.def $(CHECKS_DIR)/trunk-audit-bad.txt)
	$(call expect_failure,trunk-audit-bad,^  clk wire M3 ,$(TRUNK_SUMMARY))
	$(call run_check,trunk-audit-case,$(CHECKS_PYTHON) scripts/trunk_audit.py $(TRUNK_CASE) $(CHECKS_DIR)/trunk-audit-case.txt)
	$(call check_verdict,trunk-audit-case)
	awk '{ print } /^    - clknet_0_clk / { inside = 1 } inside && /ROUTED M1 \( 10068 5535 \) VIA12$$/ { \
	  print "      NEW M4 ( 10068 5535 ) ( 10968 5535 )"; print "      NEW M5 ( 10068 5535 ) ( 10068 6435 )"; inside = 0 }' \
	  $(TRUNK_CASE) > $(CHECKS_DIR)/trunk-audit-jog.def
	@! cmp -s $(TRUNK_CASE) $(CHECKS_DIR)/trunk-audit-jog.def || { echo "trunk-audit-test: no root buffer stack in $(TRUNK_CASE)"; exit 1; }
	$(call run_check,trunk-audit-jog,$(CHECKS_PYTHON) scripts/trunk_audit.py $(CHECKS_DIR)/trunk-audit-jog.def $(CHECKS_DIR)/trunk-audit-jog.txt)
	$(call expect_failure,trunk-audit-jog,^  clknet_0_clk wire M4 )
	@grep -q '^  clknet_0_clk wire M5 ' $(CHECKS_DIR)/trunk-audit-jog.txt || { echo 'trunk-audit-jog: the M5 wire passed'; exit 1; }

# THRESHOLD MIX
vt-share:
	$(call run_check,vt-share,$(CHECKS_PYTHON) scripts/vt_share.py $(CHECKS_VT_INPUT) $(CHECKS_DIR)/vt-share.txt)
	$(call check_verdict,vt-share)

# Every RVT logic cell of the DEF becomes its SLVT twin.
vt-share-test:
	@mkdir -p $(CHECKS_DIR)
	awk '/^COMPONENTS/, /^END COMPONENTS/ { if ($$3 ~ /_ASAP7_75t_R$$/ && $$3 !~ /^(TAPCELL|FILLER|DECAP)/) sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL ") } \
	  { print }' $(CHECKS_DEF) > $(CHECKS_DIR)/vt-share-bad.def
	$(call run_check,vt-share-bad,$(CHECKS_PYTHON) scripts/vt_share.py $(CHECKS_DIR)/vt-share-bad.def $(CHECKS_DIR)/vt-share-bad.txt)
	$(call expect_failure,vt-share-bad,^SLVT [0-9.]+% of)

# UTILIZATION
# Reported only: a figure above the target is a listed miss, so this target passes with it.
utilization:
	$(call run_check,utilization,$(CHECKS_PYTHON) scripts/utilization.py $(CHECKS_DEF) $(CHECKS_DIR)/utilization.txt)
	$(call check_verdict,utilization)

utilization-test:
	@mkdir -p $(CHECKS_DIR)
	grep -v '^DIEAREA' $(CHECKS_DEF) > $(CHECKS_DIR)/utilization-bad.def
	$(call run_check,utilization-bad,$(CHECKS_PYTHON) scripts/utilization.py $(CHECKS_DIR)/utilization-bad.def $(CHECKS_DIR)/utilization-bad.txt)
	$(call expect_failure,utilization-bad,no DIEAREA)

# SPARE CELLS
# Reach of the islands from the control units' registers on the placed design and, once the final
# design exists, every spare cell kept as placed.
CHECKS_PLACED_DEF ?= $(LAYOUT_DIR)/3_place.def
CHECKS_SPARE_FINAL ?= $(CHECKS_DEF)

spare-cells:
	$(call run_check,spare-cells,$(CHECKS_PYTHON) scripts/spare_cells.py $(CHECKS_PLACED_DEF) $(CHECKS_DIR)/spare-cells.txt $(CHECKS_SPARE_FINAL))
	$(call check_verdict,spare-cells)

# The islands are taken out of the placed design, and one spare gate is resized in the final one.
spare-cells-test:
	@mkdir -p $(CHECKS_DIR)
	grep -v '^ *- spare_' $(CHECKS_PLACED_DEF) > $(CHECKS_DIR)/spare-cells-bad.def
	$(call run_check,spare-cells-bad,$(CHECKS_PYTHON) scripts/spare_cells.py $(CHECKS_DIR)/spare-cells-bad.def $(CHECKS_DIR)/spare-cells-bad.txt)
	$(call expect_failure,spare-cells-bad,no spare island)
	sed -E '0,/^ *- (spare_[0-9]+_[0-9]+_nand2) NAND2x1_/s//    - \1 NAND2x2_/' $(CHECKS_SPARE_FINAL) > $(CHECKS_DIR)/spare-cells-resized.def
	@! cmp -s $(CHECKS_SPARE_FINAL) $(CHECKS_DIR)/spare-cells-resized.def || { echo "spare-cells-test: no spare NAND2 to resize"; exit 1; }
	$(call run_check,spare-cells-resized,$(CHECKS_PYTHON) scripts/spare_cells.py $(CHECKS_PLACED_DEF) $(CHECKS_DIR)/spare-cells-resized.txt $(CHECKS_DIR)/spare-cells-resized.def)
	$(call expect_failure,spare-cells-resized,is NAND2x2_ASAP7_75t_R)

# HOLD DERATE
hold_session = SIGNOFF_MODE=func SIGNOFF_CORNER=SS CHECK_SDC=$(1) CHECK_REPORT=$(CHECKS_DIR)/$(2).txt \
  $(CHECKS_OPENROAD) -exit -no_init scripts/hold_derate.tcl

hold-derate:
	$(call run_check,hold-derate,$(CHECKS_INPUTS) $(call hold_session,$(CHECKS_SDC),hold-derate))
	$(call check_verdict,hold-derate)

# The late cell derate is given to data paths only, so the capture clock loses its aging.
hold-derate-test:
	@mkdir -p $(CHECKS_DIR)
	sed 's/^set_timing_derate -late -cell_delay \$$late_cell_derate$$/set_timing_derate -late -data -cell_delay $$late_cell_derate/' \
	  $(CHECKS_SDC) > $(CHECKS_DIR)/hold-derate-bad.sdc
	@! cmp -s $(CHECKS_SDC) $(CHECKS_DIR)/hold-derate-bad.sdc || { echo "hold-derate-test: no late cell derate line to change"; exit 1; }
	$(call run_check,hold-derate-bad,$(CHECKS_INPUTS) $(call hold_session,$(CHECKS_DIR)/hold-derate-bad.sdc,hold-derate-bad))
	$(call expect_failure,hold-derate-bad,^worst hold +capture clock .*FAIL$$)
