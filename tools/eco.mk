# METAL-ONLY CHANGE OF RELEASE 1.3.1
# The Makefile of release 1.4 and later does not include this file. It runs at release 1.3.1's
# commit (ce0056e), whose Makefile includes it and whose eco/base_digest.txt records the base.
# The router applies the patch to the base's final database and routes the touched nets. The base
# is built in a folder of its own from the base's file list, and compared with the committed
# digest before the patch is applied.
BASE_BUILD := $(BUILD)/base
BASE_LIST := eco/base/files.f
ECO_DIR := $(BUILD)/eco
STAMP_eco_route := eco/route.tcl eco/patch.txt eco/settings.tcl flow/layout/settings.tcl flow/layout/corners.tcl \
  flow/layout/constraints.tcl flow/layout/clock_trunk.tcl $(LAYOUT_HOOKS) $(LAYOUT_SDC) $(BASE_BUILD)/layout/final.def

.PHONY: base-layout eco-route eco-views eco-timing eco-paths
BASE_MAKE = $(MAKE) --no-print-directory BUILD=$(BASE_BUILD) SYNTH_LIST=$(BASE_LIST) LAYOUT_DIR=$(BASE_BUILD)/layout \
  KIT_DIR=$(BASE_BUILD)/kit LAYOUT_NETLIST=$(BASE_BUILD)/synth/snoop_filter.v

base-layout:
	$(BASE_MAKE) gds spef
	$(BASE_MAKE) base-digest-check

# LAYOUT_DIR is set on the sub-make so that a LAYOUT_DIR of the change's folder, which the sign-off
# steps pass down, never joins the full layout's rule for final.def to this one.
eco-route: base-layout
	$(MAKE) --no-print-directory LAYOUT_DIR=$(BUILD)/layout $(ECO_DIR)/final.def

$(ECO_DIR)/final.def: $(BUILD)/stamps/eco_route.sum
	@mkdir -p $(ECO_DIR)
	set -o pipefail; LAYOUT_DIR=$(BASE_BUILD)/layout KIT_DIR=$(BASE_BUILD)/kit ECO_DIR=$(ECO_DIR) \
	  $(LAYPNR) -exit eco/route.tcl 2>&1 | tee $(ECO_DIR)/route.log > /dev/null
	@grep -E '^eco: ' $(ECO_DIR)/route.log
	@grep -E 'DRT-0199' $(ECO_DIR)/route.log | tail -1

# The change's GDS, parasitics, views and timing come from the base's rules run on its folder, with
# its final DEF taken as made.
ECO_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_DIR) KIT_DIR=$(BUILD)/kit -o $(ECO_DIR)/final.def

eco-views: eco-route kit
	$(ECO_MAKE) views

eco-timing: eco-views
	$(ECO_MAKE) flow-timing

# The changed paths' worst setup and hold in each grade at SS and FF, on the base and on the change.
ECO_PATH_SCENES := SS_func FF_func
eco-paths: eco-views
	@set -o pipefail; for pair in base:$(BASE_BUILD)/layout change:$(ECO_DIR); do for grade in 1000 850; do for scene in $(ECO_PATH_SCENES); do \
	  layout=$${pair#*:}; name=$${pair%%:*}_$${grade}_$$scene; \
	  SPEED_GRADE=$$grade LAYOUT_SCENE=$$scene LAYOUT_DIR=$$layout KIT_DIR=$(KIT_DIR) ECO_REPORT=$(ECO_DIR)/paths_$$name.rpt \
	    $(LAYPNR) -exit eco/paths.tcl > $(ECO_DIR)/paths_$$name.log 2>&1 || { echo "eco-paths: $(ECO_DIR)/paths_$$name.log"; exit 1; }; \
	  sed -n -e '1p' -e '/^net /p' $(ECO_DIR)/paths_$$name.rpt | sed "s/^/$${pair%%:*}, $$grade $$scene: /"; \
	done; done; done | tee $(ECO_DIR)/paths.txt

# The committed views are the change's from release 1.3.1.
.PHONY: eco-update-views
eco-update-views: eco-views
	$(ECO_MAKE) update-views
