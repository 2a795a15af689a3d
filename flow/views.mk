# Hand-off views of both levels, from their final databases

VIEWS_BUILD := build/views
VIEWS_STAMP := sh flow/common/stamp.sh
VIEWS_TOOLS = $(shell openroad -version 2>/dev/null)
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift

# Two threads, pinned, so that the views repeat beside long routing runs
VIEWS_THREADS := 2
VIEWS_OPENROAD := openroad -threads $(VIEWS_THREADS) -no_init -no_splash -exit

VIEWS_TILE_DIR := $(VIEWS_BUILD)/bsc_tile
VIEWS_TOP_DIR := $(VIEWS_BUILD)/bsc_top
VIEWS_TILE := $(addprefix $(VIEWS_TILE_DIR)/,bsc_tile.gds bsc_tile.lef bsc_tile.v \
	$(foreach corner,$(VIEWS_CORNERS),bsc_tile_$(corner).lib bsc_tile_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),bsc_tile_$(mode).sdc))
VIEWS_REVB_DIR := $(VIEWS_BUILD)/bsc_top_revb
VIEWS_TOP_FILES := bsc_top.gds bsc_top.lef bsc_top.v \
	$(foreach corner,$(VIEWS_CORNERS),bsc_top_$(corner).lib bsc_top_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),bsc_top_$(mode).sdc)
VIEWS_TOP := $(addprefix $(VIEWS_TOP_DIR)/,$(VIEWS_TOP_FILES))
VIEWS_REVB := $(addprefix $(VIEWS_REVB_DIR)/,$(VIEWS_TOP_FILES))

.PHONY: views views-tile views-top views-revb
views: views-tile views-top
views-tile: $(VIEWS_TILE)
views-top: $(VIEWS_TOP)
views-revb: $(VIEWS_REVB)

# Stamps
# The final databases and the tile's views are read, never made, here: as
# prerequisites they would pull in the whole stage chain. They are hashed
# into the stamps instead, and a missing one stops the stamp.
VIEWS_TILE_INPUTS := build/tile/6_final.odb build/tile/6_final.gds \
	$(foreach corner,$(VIEWS_CORNERS),build/tile/6_final_$(corner).spef) \
	$(foreach view,bsc_tile.lef bsc_tile.v $(foreach corner,$(VIEWS_CORNERS),bsc_tile_$(corner).lib bsc_tile_$(corner).spef),build/tile/views/$(view))
VIEWS_TOP_INPUTS := build/top/6_final.odb build/top/6_final.gds build/top/6_final.v \
	$(foreach corner,$(VIEWS_CORNERS),build/top/6_final_$(corner).spef) \
	$(foreach view,bsc_tile.lef $(foreach corner,$(VIEWS_CORNERS),bsc_tile_$(corner).lib),build/tile/views/$(view))

$(VIEWS_BUILD)/stamps/%.sha: FORCE
	@STAMP_EXTRA="$(VIEWS_TOOLS) threads=$(VIEWS_THREADS)" $(VIEWS_STAMP) $@ $(filter-out FORCE,$^) $(VIEWS_INPUTS)

$(VIEWS_BUILD)/stamps/tile.sha: flow/tile/views.tcl constraints/bsc_tile_func.sdc constraints/bsc_tile_shift.sdc
$(VIEWS_BUILD)/stamps/tile.sha: VIEWS_INPUTS = $(VIEWS_TILE_INPUTS) /opt/signoff/sdc.tcl
$(VIEWS_BUILD)/stamps/top.sha: flow/top/views.tcl flow/top/load.tcl flow/common/corners.tcl flow/common/lef_antenna.tcl \
	flow/common/timing_model.tcl flow/common/clock_sinks.tcl flow/common/check_views.py \
	constraints/bsc_top_func.sdc constraints/bsc_top_shift.sdc
$(VIEWS_BUILD)/stamps/top.sha: VIEWS_INPUTS = $(VIEWS_TOP_INPUTS) /opt/signoff/sdc.tcl
$(VIEWS_BUILD)/stamps/revb.sha: flow/top/views.tcl flow/top/load.tcl flow/common/corners.tcl flow/common/lef_antenna.tcl \
	flow/common/timing_model.tcl flow/common/clock_sinks.tcl flow/common/check_views.py \
	constraints/bsc_top_func.sdc constraints/bsc_top_shift.sdc
$(VIEWS_BUILD)/stamps/revb.sha: VIEWS_INPUTS = $(subst build/top/,build/revb/,$(VIEWS_TOP_INPUTS)) /opt/signoff/sdc.tcl

# Tile
# The abstract and the timing views are the ones that the top was built
# with (make tile-views). Only the mode constraints are written here.
$(VIEWS_TILE) &: $(VIEWS_BUILD)/stamps/tile.sha
	@echo "views: bsc_tile"
	@mkdir -p $(VIEWS_TILE_DIR) $(VIEWS_BUILD)/logs
	@for mode in $(VIEWS_MODES); do \
		TILE_VIEW=$$mode TILE_VIEWS_DIR=$(VIEWS_TILE_DIR) $(VIEWS_OPENROAD) flow/tile/views.tcl \
			> $(VIEWS_BUILD)/logs/tile_$$mode.log 2>&1 || \
			{ tail -n 40 $(VIEWS_BUILD)/logs/tile_$$mode.log; rm -f $(VIEWS_TILE); exit 1; }; \
	done
	@cp build/tile/6_final.gds $(VIEWS_TILE_DIR)/bsc_tile.gds
	@cp build/tile/views/bsc_tile.lef build/tile/views/bsc_tile.v $(VIEWS_TILE_DIR)/
	@for corner in $(VIEWS_CORNERS); do \
		cp build/tile/views/bsc_tile_$$corner.lib build/tile/views/bsc_tile_$$corner.spef $(VIEWS_TILE_DIR)/; \
	done
	@ls $(VIEWS_TILE) > /dev/null
	@for mode in $(VIEWS_MODES); do \
		grep -h '^views:' $(VIEWS_BUILD)/logs/tile_$$mode.log; \
	done | tee $(VIEWS_TILE_DIR)/views.txt

# Top
# The functional session measures the clock pins' transition, which the
# timing sessions after it read, so the order matters. $(1) is the routed
# top's build folder and $(2) the views' folder.
define views_top
	@echo "views: bsc_top from $(1)"
	@mkdir -p $(2) $(VIEWS_BUILD)/logs/$(notdir $(2))
	@rm -f $(2)/clock_edges.dict
	@for view in lef $(VIEWS_MODES) $(VIEWS_CORNERS); do \
		TOP_BUILD_DIR=$(1) VIEWS_DIR=$(2) TOP_VIEW=$$view $(VIEWS_OPENROAD) flow/top/views.tcl \
			> $(VIEWS_BUILD)/logs/$(notdir $(2))/top_$$view.log 2>&1 || \
			{ tail -n 40 $(VIEWS_BUILD)/logs/$(notdir $(2))/top_$$view.log; rm -f $(2)/bsc_top*; exit 1; }; \
	done
	@cp $(1)/6_final.gds $(2)/bsc_top.gds
	@cp $(1)/6_final.v $(2)/bsc_top.v
	@for corner in $(VIEWS_CORNERS); do cp $(1)/6_final_$$corner.spef $(2)/bsc_top_$$corner.spef; done
	@ls $(addprefix $(2)/,$(VIEWS_TOP_FILES)) > /dev/null
	@for view in lef $(VIEWS_MODES) $(VIEWS_CORNERS); do \
		grep -h '^views:' $(VIEWS_BUILD)/logs/$(notdir $(2))/top_$$view.log; \
	done | tee $(2)/views.txt
	@mkdir -p $(VIEWS_BUILD)/checks/$(notdir $(2))
	@for corner in $(VIEWS_CORNERS); do \
		TOP_BUILD_DIR=$(1) VIEW_LEVEL=bsc_top VIEW_CORNER=$$corner VIEW_EDGES=$(2)/clock_edges.dict \
			VIEW_SINKS=$(VIEWS_BUILD)/checks/$(notdir $(2))/bsc_top_$$corner.sinks \
			$(VIEWS_OPENROAD) flow/common/clock_sinks.tcl > $(VIEWS_BUILD)/logs/$(notdir $(2))/top_sinks_$$corner.log 2>&1 || \
			{ tail -n 20 $(VIEWS_BUILD)/logs/$(notdir $(2))/top_sinks_$$corner.log; rm -f $(2)/bsc_top*; exit 1; }; \
		python3 flow/common/check_views.py $(2)/bsc_top_$$corner.lib \
			--sinks $(VIEWS_BUILD)/checks/$(notdir $(2))/bsc_top_$$corner.sinks \
			--sdc constraints/bsc_top_func.sdc --sdc constraints/bsc_top_shift.sdc \
			> $(VIEWS_BUILD)/checks/$(notdir $(2))/check_$$corner.txt; status=$$?; \
		tail -n 1 $(VIEWS_BUILD)/checks/$(notdir $(2))/check_$$corner.txt; \
		[ $$status -eq 0 ] || { cat $(VIEWS_BUILD)/checks/$(notdir $(2))/check_$$corner.txt; rm -f $(2)/bsc_top*; exit 1; }; \
	done
endef

$(VIEWS_TOP) &: $(VIEWS_BUILD)/stamps/top.sha
	$(call views_top,build/top,$(VIEWS_TOP_DIR))

# Revision B, from its ECO database
$(VIEWS_REVB) &: $(VIEWS_BUILD)/stamps/revb.sha
	$(call views_top,build/revb,$(VIEWS_REVB_DIR))

.PHONY: FORCE
FORCE:
