# LAYOUT STAGES
LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(BUILD)/synth/snoop_filter.v
LAYOUT_SDC ?= flow/constraints/snoop_filter.sdc
KIT_DIR ?= $(BUILD)/kit
LAYPNR ?= laypnr
OPENROAD ?= openroad
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC KIT_DIR LAYOUT_HOOKS

LAYOUT_COMMON := flow/layout/settings.tcl flow/layout/setup.tcl flow/layout/constraints.tcl
STAMP_layout_floorplan := $(LAYOUT_COMMON) $(LAYOUT_SDC) flow/layout/1_floorplan.tcl \
  flow/layout/floorplan.tcl flow/layout/macros.tcl flow/layout/pins.tcl flow/layout/scan_swap.tcl
STAMP_layout_power := $(LAYOUT_COMMON) $(LAYOUT_SDC) flow/layout/2_power.tcl \
  flow/layout/taps.tcl flow/layout/spares.tcl flow/layout/power.tcl
STAMP_layout_place := $(LAYOUT_COMMON) $(LAYOUT_SDC) flow/layout/3_place.tcl \
  flow/layout/place.tcl flow/layout/scan_stitch.tcl flow/layout/checks.tcl flow/layout/report.tcl
LAYOUT_ROUTED := flow/layout/settings.tcl flow/layout/corners.tcl flow/layout/constraints.tcl \
  flow/layout/checks.tcl flow/layout/stage_report.tcl flow/layout/clock_trunk.tcl $(LAYOUT_HOOKS)
STAMP_layout_cts := $(LAYOUT_ROUTED) $(LAYOUT_SDC) flow/layout/4_cts.tcl flow/layout/cts.tcl flow/layout/clock_gates.tcl flow/layout/trunk_pins.tcl
STAMP_layout_repair := $(LAYOUT_ROUTED) $(LAYOUT_SDC) flow/layout/4_1_repair.tcl flow/layout/repair.tcl flow/layout/fast_slew.tcl
STAMP_layout_grt := $(LAYOUT_ROUTED) $(LAYOUT_SDC) flow/layout/5_1_grt.tcl flow/layout/global_route.tcl
STAMP_layout_route := $(LAYOUT_ROUTED) $(LAYOUT_SDC) flow/layout/5_2_route.tcl flow/layout/detailed_route.tcl
STAMP_layout_eco := $(LAYOUT_ROUTED) $(LAYOUT_SDC) flow/layout/5_3_eco.tcl flow/layout/eco.tcl flow/layout/fast_slew.tcl
STAMP_layout_limits := $(LAYOUT_ROUTED) $(LAYOUT_SDC) flow/layout/5_4_limits.tcl
STAMP_layout_final := $(LAYOUT_ROUTED) $(LAYOUT_SDC) flow/layout/6_final.tcl flow/layout/final.tcl
STAMP_layout_timing := $(LAYOUT_ROUTED) $(LAYOUT_SDC) flow/layout/scene_timing.tcl
STAMP_layout_extract := flow/layout/settings.tcl flow/layout/extract.tcl
STAMP_layout_gds := flow/layout/gds_merge.py flow/layout/settings.tcl
STAMP_layout_picture := flow/layout/picture.py tools/layout.mk
STAMP_floorplan_check := scripts/check_floorplan.tcl flow/layout/settings.tcl tests/cases/floorplan_bad.sed tools/layout.mk

# A constraint that matches nothing is only a warning in the tools, so the
# stage logs are searched for those warnings and the stage fails on any.
LAYOUT_LOG_FAULTS := STA-0(363|366|471)|STA-3294|not found|does nothing|is dropped|unconstrained endpoints:

define run_layout_stage
	@mkdir -p $(LAYOUT_DIR)
	set -o pipefail; $(LAYPNR) -exit flow/layout/$(1).tcl 2>&1 | tee $(LAYOUT_DIR)/$(1).log > /dev/null
	@if grep -En '$(LAYOUT_LOG_FAULTS)' $(LAYOUT_DIR)/$(1).log; then \
	  echo "$(1): constraint or endpoint fault in $(LAYOUT_DIR)/$(1).log"; exit 1; fi
endef

# A repair stage runs one session for each scene (corner and mode), as sign-off times them, each
# from the database of the one before. Setup is repaired first, at SS in the functional mode, and
# the fast corner's hold last.
REPAIR_SCENES := SS_func SS_shift FF_func FF_shift
define run_scene_stages
	@mkdir -p $(LAYOUT_DIR)
	@from=$(2); for scene in $(REPAIR_SCENES); do \
	  to=$(1)_$$scene; echo "$(1): scene $$scene"; \
	  LAYOUT_SCENE=$$scene LAYOUT_FROM=$$from LAYOUT_TO=$$to $(LAYPNR) -exit flow/layout/$(1).tcl \
	    > $(LAYOUT_DIR)/$$to.log 2>&1 || { echo "$(1): $(LAYOUT_DIR)/$$to.log"; exit 1; }; \
	  if grep -En '$(LAYOUT_LOG_FAULTS)' $(LAYOUT_DIR)/$$to.log; then \
	    echo "$$to: constraint or endpoint fault in $(LAYOUT_DIR)/$$to.log"; exit 1; fi; \
	  head -3 $(LAYOUT_DIR)/$$to.rpt; \
	  from=$$to; \
	done; cp $(LAYOUT_DIR)/$$from.odb $(LAYOUT_DIR)/$(1).odb
endef

.PHONY: floorplan power place cts repair grt route eco limits final spef gds layout-picture floorplan-check early flow-timing
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
power: $(LAYOUT_DIR)/2_power.odb
place: $(LAYOUT_DIR)/3_place.odb
cts: $(LAYOUT_DIR)/4_cts.odb
repair: $(LAYOUT_DIR)/4_1_repair.odb
grt: $(LAYOUT_DIR)/5_1_grt.odb
route: $(LAYOUT_DIR)/5_2_route.odb
eco: $(LAYOUT_DIR)/5_3_eco.odb
limits: $(LAYOUT_DIR)/5_4_limits.odb
final: $(LAYOUT_DIR)/final.def
gds: $(LAYOUT_DIR)/final.gds
layout-picture: $(LAYOUT_DIR)/placed.png

$(LAYOUT_DIR)/1_floorplan.odb: $(BUILD)/stamps/layout_floorplan.sum $(LAYOUT_NETLIST) $(KIT_DIR)/grade_record.txt
	$(call run_layout_stage,1_floorplan)

$(LAYOUT_DIR)/2_power.odb: $(BUILD)/stamps/layout_power.sum $(LAYOUT_DIR)/1_floorplan.odb
	$(call run_layout_stage,2_power)

$(LAYOUT_DIR)/3_place.odb: $(BUILD)/stamps/layout_place.sum $(LAYOUT_DIR)/2_power.odb
	$(call run_layout_stage,3_place)
	@cat $(LAYOUT_DIR)/3_place.rpt | head -2
	@grep -E 'overflow|Overflow' $(LAYOUT_DIR)/3_place.log | tail -2

$(LAYOUT_DIR)/3_place.def: $(LAYOUT_DIR)/3_place.odb

$(LAYOUT_DIR)/4_cts.odb: $(BUILD)/stamps/layout_cts.sum $(LAYOUT_DIR)/3_place.odb
	$(call run_layout_stage,4_cts)
	@head -4 $(LAYOUT_DIR)/4_cts.rpt

$(LAYOUT_DIR)/4_1_repair.odb: $(BUILD)/stamps/layout_repair.sum $(LAYOUT_DIR)/4_cts.odb
	$(call run_scene_stages,4_1_repair,4_cts)

$(LAYOUT_DIR)/5_1_grt.odb: $(BUILD)/stamps/layout_grt.sum $(LAYOUT_DIR)/4_1_repair.odb
	$(call run_layout_stage,5_1_grt)
	@head -4 $(LAYOUT_DIR)/5_1_grt.rpt

$(LAYOUT_DIR)/5_2_route.odb: $(BUILD)/stamps/layout_route.sum $(LAYOUT_DIR)/5_1_grt.odb
	$(call run_layout_stage,5_2_route)
	@grep -E 'DRT-0199|violations' $(LAYOUT_DIR)/5_2_route.log | tail -2

$(LAYOUT_DIR)/5_3_eco.odb: $(BUILD)/stamps/layout_eco.sum $(LAYOUT_DIR)/5_2_route.odb
	$(call run_scene_stages,5_3_eco,5_2_route)

$(LAYOUT_DIR)/5_4_limits.odb: $(BUILD)/stamps/layout_limits.sum $(LAYOUT_DIR)/5_3_eco.odb
	$(call run_layout_stage,5_4_limits)
	@head -5 $(LAYOUT_DIR)/5_4_limits.rpt

$(LAYOUT_DIR)/final.def: $(BUILD)/stamps/layout_final.sum $(LAYOUT_DIR)/5_4_limits.odb
	$(call run_layout_stage,6_final)
	@head -4 $(LAYOUT_DIR)/6_final.rpt

# PARASITICS
# OpenROAD extracts the final DEF, as sign-off does; the router's own extraction gave about 9% more
# capacitance with the same rules.
spef: $(LAYOUT_DIR)/final.spef

$(LAYOUT_DIR)/final.spef: $(BUILD)/stamps/layout_extract.sum $(LAYOUT_DIR)/final.def
	$(OPENROAD) -exit -no_init flow/layout/extract.tcl > $(LAYOUT_DIR)/extract.log 2>&1 \
	  || { tail -5 $(LAYOUT_DIR)/extract.log; exit 1; }
	@grep -E 'RCX-0045' $(LAYOUT_DIR)/extract.log

# TIMING OF THE ROUTED DESIGN BY SCENE
# The flow's own figures on the final database and parasitics, one session for each speed grade,
# mode and corner, to set beside sign-off's.
TIMING_GRADES := 1000 850
TIMING_SCENES := SS_func SS_shift TT_func TT_shift FF_func FF_shift
flow-timing: $(LAYOUT_DIR)/flow_timing.txt

$(LAYOUT_DIR)/flow_timing.txt: $(BUILD)/stamps/layout_timing.sum $(LAYOUT_DIR)/final.spef
	@for grade in $(TIMING_GRADES); do for scene in $(TIMING_SCENES); do \
	  SPEED_GRADE=$$grade LAYOUT_SCENE=$$scene $(LAYPNR) -exit flow/layout/scene_timing.tcl > $(LAYOUT_DIR)/timing_$${grade}_$$scene.log 2>&1 \
	    || { echo "flow-timing: $(LAYOUT_DIR)/timing_$${grade}_$$scene.log"; exit 1; }; \
	  head -1 $(LAYOUT_DIR)/timing_$${grade}_$$scene.rpt; \
	done; done > $@.new
	@test "$$(grep -c '^grade ' $@.new)" = $$(( $(words $(TIMING_GRADES)) * $(words $(TIMING_SCENES)) )) \
	  || { cat $@.new; echo "flow-timing: a scene gave no figures"; exit 1; }
	@mv $@.new $@
	@cat $@

# HAND-OFF VIEWS
# Each speed grade (1000 and 850 MHz) has its own views. The Liberty view of each corner comes from
# a session of its own, in the functional mode. The faster grade's SS session also writes the
# abstract LEF, which flow/layout/abstract_edit.py then cuts back from the notch and rids of
# obstructions that repeat a pin's shape; each grade's SS session writes its functional
# constraints, and one more SS session a grade writes the shift mode's. The router's header line,
# which names it, is replaced by the generator's path, since the views are committed (views/) and
# sign-off compares them with the ones built here.
VIEW_GRADES := 1000 850
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_FILES := $(LAYOUT_DIR)/views/snoop_filter.lef \
  $(foreach grade,$(VIEW_GRADES),$(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/views/snoop_filter_$(grade)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(LAYOUT_DIR)/views/snoop_filter_$(grade)_$(mode).sdc))
STAMP_layout_views := flow/layout/views.tcl flow/layout/settings.tcl flow/layout/abstract_edit.py $(LAYOUT_SDC) tools/layout.mk
VIEW_HEADER := Generated by flow/layout/views.tcl (make views) from the routed layout; do not edit

# view_session: grade, corner, mode, log name
define view_session
	@mkdir -p $(LAYOUT_DIR)/views
	set -o pipefail; VIEW_GRADE=$(1) VIEW_CORNER=$(2) VIEW_MODE=$(3) $(LAYPNR) -exit flow/layout/views.tcl 2>&1 \
	  | tee $(LAYOUT_DIR)/$(4).log > /dev/null
endef

# label_view: file
define label_view
	@head -1 $(1) | grep -q 'generated-by: ' || { echo "$(1): no generator line to replace"; exit 1; }
	@sed -i -e '1s|^/\* generated-by: .*\*/$$|/* $(VIEW_HEADER) */|' -e '1s|^# generated-by: .*$$|# $(VIEW_HEADER)|' $(1)
endef

.PHONY: views
views: $(LAYOUT_DIR)/final.gds $(VIEW_FILES)
	@cp $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/views/snoop_filter.gds
	@cp $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/views/snoop_filter.v
	@cp $(LAYOUT_DIR)/final.spef $(LAYOUT_DIR)/views/snoop_filter.spef
	@ls $(LAYOUT_DIR)/views

$(LAYOUT_DIR)/views/snoop_filter_1000_SS.lib: $(BUILD)/stamps/layout_views.sum $(LAYOUT_DIR)/final.spef
	$(call view_session,1000,SS,func,views_1000_SS)
	$(call label_view,$@)
	$(call label_view,$(LAYOUT_DIR)/views/snoop_filter.lef)
	$(or $(PYTHON_EXE),python3) flow/layout/abstract_edit.py $(LAYOUT_DIR)/views/snoop_filter.lef $(LAYOUT_DIR)/final.def
	$(call label_view,$(LAYOUT_DIR)/views/snoop_filter_1000_func.sdc)

$(LAYOUT_DIR)/views/snoop_filter_850_SS.lib: $(BUILD)/stamps/layout_views.sum $(LAYOUT_DIR)/final.spef
	$(call view_session,850,SS,func,views_850_SS)
	$(call label_view,$@)
	$(call label_view,$(LAYOUT_DIR)/views/snoop_filter_850_func.sdc)

# view_corner: grade, corner
define view_corner
$(LAYOUT_DIR)/views/snoop_filter_$(1)_$(2).lib: $(BUILD)/stamps/layout_views.sum $(LAYOUT_DIR)/final.spef
	$$(call view_session,$(1),$(2),func,views_$(1)_$(2))
	$$(call label_view,$$@)
endef
$(foreach grade,$(VIEW_GRADES),$(foreach corner,TT FF,$(eval $(call view_corner,$(grade),$(corner)))))

$(LAYOUT_DIR)/views/snoop_filter.lef $(LAYOUT_DIR)/views/snoop_filter_1000_func.sdc: $(LAYOUT_DIR)/views/snoop_filter_1000_SS.lib
	@test -s $@

$(LAYOUT_DIR)/views/snoop_filter_850_func.sdc: $(LAYOUT_DIR)/views/snoop_filter_850_SS.lib
	@test -s $@

$(LAYOUT_DIR)/views/snoop_filter_%_shift.sdc: $(BUILD)/stamps/layout_views.sum $(LAYOUT_DIR)/final.spef
	$(call view_session,$*,SS,shift,views_$*_SS_shift)
	$(call label_view,$@)

# Committed views: 'make update-views' copies the built LEF, Liberty and constraints into views/.
.PHONY: update-views
update-views: views
	@mkdir -p views
	rm -f views/*.lib views/*.sdc views/*.lef
	cp $(VIEW_FILES) views/

# GDS MERGE
# KLayout writes the GDS from the final DEF and the kit's cell layouts. The SRAMs have no layout in
# the kit and stay black boxes.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram7_256x34.lef $(ASAP7_DIR)/lef/fakeram_256x64.lef
GDS_CELLS := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LAYOUT_DIR)/final.gds: $(BUILD)/stamps/layout_gds.sum $(LAYOUT_DIR)/final.def
	$(PYTHON_EXE) flow/layout/gds_merge.py $(ASAP7_DIR)/KLayout/asap7.lyt $(LAYOUT_DIR)/final.def $@ snoop_filter \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) 2>&1 | tee $(LAYOUT_DIR)/gds_merge.log
	@test -s $@ && grep -q '^gds merge: wrote' $(LAYOUT_DIR)/gds_merge.log

# The README's picture, doc/images/routed.png, is a copy of routed.png.
.PHONY: routed-picture
routed-picture: $(LAYOUT_DIR)/routed.png

$(LAYOUT_DIR)/routed.png: $(BUILD)/stamps/layout_picture.sum $(LAYOUT_DIR)/final.def
	$(or $(PYTHON_EXE),python3) flow/layout/picture.py $(LAYOUT_DIR)/final.def $@

$(LAYOUT_DIR)/placed.png: $(BUILD)/stamps/layout_picture.sum $(LAYOUT_DIR)/3_place.def
	$(or $(PYTHON_EXE),python3) flow/layout/picture.py $(LAYOUT_DIR)/3_place.def $@

# FLOORPLAN AND SCAN CHECK
# The check must pass on the placed design and fail on a copy with a pin
# moved off its edge and a macro flipped.
floorplan-check: $(LAYOUT_DIR)/3_place.def
	CHECK_DEF=$(LAYOUT_DIR)/3_place.def CHECK_CHAINS=$(LAYOUT_DIR)/scan_chains.txt \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan.log 2>&1 \
	  || { grep -E '^(FAIL|PASS|check)' $(LAYOUT_DIR)/check_floorplan.log; exit 1; }
	@grep -E '^(FAIL|PASS|check)' $(LAYOUT_DIR)/check_floorplan.log
	sed -E -f tests/cases/floorplan_bad.sed $(LAYOUT_DIR)/3_place.def > $(LAYOUT_DIR)/3_place_bad.def
	@if CHECK_DEF=$(LAYOUT_DIR)/3_place_bad.def CHECK_CHAINS=$(LAYOUT_DIR)/scan_chains.txt \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_bad.log 2>&1; then \
	  echo "floorplan check passed a damaged design"; exit 1; fi
	@grep -q '^FAIL pin_sides' $(LAYOUT_DIR)/check_bad.log && grep -q '^FAIL macro_orientation' $(LAYOUT_DIR)/check_bad.log \
	  || { echo "floorplan check missed the moved pin or the mirrored macro"; exit 1; }
	@grep -E '^(FAIL|check)' $(LAYOUT_DIR)/check_bad.log
	@if CHECK_DEF=$(LAYOUT_DIR)/missing.def CHECK_CHAINS=$(LAYOUT_DIR)/scan_chains.txt \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_missing.log 2>&1; then \
	  echo "floorplan check passed without its input"; exit 1; fi
	@grep -E '^FAIL' $(LAYOUT_DIR)/check_missing.log

# EARLY SIGN-OFF
early: $(LAYOUT_DIR)/3_place.def
	signoff run signoff/snoop_filter.toml --early $(LAYOUT_DIR)/3_place.def

# LAYOUT CHECKS ON DAMAGED COPIES
# The placement stage's checks must fail on a design with a supply pin cut, a
# macro mirrored and a clock removed.
.PHONY: layout-checks-test
layout-checks-test: $(LAYOUT_DIR)/3_place.odb
	@for damage in supply macro clock; do \
	  if LAYOUT_DAMAGE=$$damage $(LAYPNR) -exit tests/cases/layout_checks_bad.tcl > $(LAYOUT_DIR)/damage_$$damage.log 2>&1; then \
	    grep -h '^layout checks' $(LAYOUT_DIR)/damage_$$damage.log | cut -c1-160; \
	  else \
	    echo "layout checks did not fail on damage $$damage: $(LAYOUT_DIR)/damage_$$damage.log"; exit 1; \
	  fi; \
	done

# TOOL VERSIONS
# The versions that made a layout, without the tools' names, for the base digest.
.PHONY: tool-versions
tool-versions:
	@mkdir -p $(BUILD)
	@{ echo "synthesis $$(gatesyn --version | sed 's/^gatesyn //')"; \
	   echo "router $$(laypnr -version | sed 's/ laypnr / /')"; \
	   echo "extraction $$($(OPENROAD) -version | head -1)"; \
	   echo "gds-merge $$($(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)')"; } > $(BUILD)/tool_versions.txt
	@cat $(BUILD)/tool_versions.txt
