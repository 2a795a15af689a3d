# bsc_top flow: ORFS synthesis, then our own OpenROAD stages

FLOW_HOME ?= /opt/orfs/flow

TOP_BUILD := build/top
TOP_RTL := $(wildcard rtl/*.sv)
TOP_SDC := constraints/bsc_top_func.sdc constraints/bsc_top_shift.sdc
TOP_STAMP := sh flow/common/stamp.sh
TOP_TOOLS := $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)

# Every run uses exactly eight threads, so that its results repeat
TOP_THREADS := 8
TOP_OPENROAD := openroad -threads $(TOP_THREADS) -no_init -no_splash -exit
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/top/config.mk) \
	WORK_HOME=$(abspath $(TOP_BUILD)/orfs) NUM_CORES=$(TOP_THREADS)
TOP_ORFS_RESULTS := $(TOP_BUILD)/orfs/results/ihp-sg13g2/bsc_top

# Tile views
# The routed tile's abstract and its Liberty at each corner, from make
# tile-views. Each stage that reads them hashes them into its stamp, but
# they are no prerequisite, so that the top never restarts a tile stage by
# itself. A missing view stops the stamp. The landing check sets both
# folders to place the top against the placed tile's abstract.
TOP_TILE_DIR := build/tile/views
TOP_TILE_VIEWS := $(foreach view,bsc_tile.lef bsc_tile_slow.lib bsc_tile_typ.lib bsc_tile_fast.lib,$(TOP_TILE_DIR)/$(view))
TOP_ENV := TOP_BUILD_DIR=$(TOP_BUILD) TILE_VIEWS_DIR=$(TOP_TILE_DIR)

# Run a stage's openroad script with its log, and keep no half-written output
define top_stage
	@mkdir -p $(TOP_BUILD)/logs
	@echo "top: $(1)"
	@QT_QPA_PLATFORM=offscreen $(TOP_ENV) $(TOP_OPENROAD) flow/top/$(1).tcl > $(TOP_BUILD)/logs/$(2).log 2>&1 || \
		{ tail -n 40 $(TOP_BUILD)/logs/$(2).log; rm -f $@; exit 1; }
	@grep -h '^top:' $(TOP_BUILD)/logs/$(2).log || true
endef

.PHONY: top-synth top-synth-beams2 top-floorplan top-place top-early ci-top clean-top \
	top-stitch top-cts top-spares top-antenna top-grt top-route top-low-nets top-eco top-fill top-gds top-image top-signoff
top-synth: $(TOP_BUILD)/synth.v
top-synth-beams2: $(TOP_BUILD)/reports/1_synth_beams2.txt
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb
top-early: $(TOP_BUILD)/reports/signoff_early.txt
ci-top: top-place top-early
top-stitch: $(TOP_BUILD)/4_1_stitch.odb
top-cts: $(TOP_BUILD)/4_2_cts.odb
top-spares: $(TOP_BUILD)/4_3_spares.odb
top-antenna: $(TOP_BUILD)/4_4_antenna.odb
top-grt: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-low-nets: $(TOP_BUILD)/5_5_low_nets.odb
top-eco: $(TOP_BUILD)/5_4_eco.odb
top-fill: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds
top-image: runs/top_route.png
top-signoff: $(TOP_BUILD)/reports/signoff.txt

# Stamps
$(TOP_BUILD)/stamps/%.sha: FORCE
	@STAMP_EXTRA="$(TOP_TOOLS) threads=$(TOP_THREADS) $(STAMP_VARS)" $(TOP_STAMP) $@ $(filter-out FORCE,$^) $(STAMP_FILES)

$(TOP_BUILD)/stamps/synth.sha: flow/top/config.mk flow/top/synth_canonicalize.tcl flow/top/synth_count.tcl $(TOP_RTL) constraints/bsc_top_func.sdc
$(TOP_BUILD)/stamps/synth_beams2.sha: flow/top/config.mk flow/top/synth_canonicalize.tcl flow/top/synth_count.tcl $(TOP_RTL) constraints/bsc_top_func.sdc
$(TOP_BUILD)/stamps/floorplan.sha: $(TOP_BUILD)/synth.v flow/top/floorplan.tcl flow/top/settings.tcl flow/top/load.tcl $(TOP_SDC)
$(TOP_BUILD)/stamps/place.sha: $(TOP_BUILD)/2_floorplan.odb flow/top/place.tcl flow/top/pdn.tcl flow/top/settings.tcl flow/top/load.tcl \
	flow/common/scan_swap.tcl flow/common/reports.tcl flow/common/corners.tcl $(TOP_SDC)
$(TOP_BUILD)/stamps/synth.sha $(TOP_BUILD)/stamps/synth_beams2.sha: STAMP_FILES = $(TOP_TILE_DIR)/bsc_tile.lef
$(TOP_BUILD)/stamps/floorplan.sha $(TOP_BUILD)/stamps/place.sha: STAMP_FILES = $(TOP_TILE_VIEWS)
$(TOP_BUILD)/stamps/early.sha: $(TOP_BUILD)/3_place.odb signoff/bsc_top.toml signoff/bsc_top.limits.toml design.json $(TOP_SDC) $(TOP_RTL)
$(TOP_BUILD)/stamps/early.sha: STAMP_FILES = $(TOP_TILE_VIEWS)
TOP_BACK := flow/top/load.tcl flow/common/reports.tcl flow/common/corners.tcl $(TOP_SDC)
$(TOP_BUILD)/stamps/stitch.sha: $(TOP_BUILD)/3_place.odb flow/top/stitch.tcl $(TOP_BACK)
$(TOP_BUILD)/stamps/cts.sha: $(TOP_BUILD)/4_1_stitch.odb flow/top/cts.tcl $(TOP_BACK)
$(TOP_BUILD)/stamps/spares.sha: $(TOP_BUILD)/4_2_cts.odb flow/top/spares.tcl flow/top/spare_report.tcl $(TOP_BACK)
$(TOP_BUILD)/stamps/antenna.sha: $(TOP_BUILD)/4_3_spares.odb flow/top/antenna.tcl $(TOP_BACK)
$(TOP_BUILD)/stamps/grt.sha: $(TOP_BUILD)/4_4_antenna.odb flow/top/global_route.tcl flow/common/layer_rc.tcl $(TOP_BACK)
$(TOP_BUILD)/stamps/route.sha: $(TOP_BUILD)/5_1_grt.odb flow/top/route.tcl flow/top/route_prepare.tcl flow/top/spare_keepouts.tcl \
	flow/common/layer_rc.tcl $(TOP_BACK)
$(TOP_BUILD)/stamps/low_nets.sha: $(TOP_BUILD)/5_4_eco.odb flow/top/low_nets.tcl flow/top/low_nets_select.tcl flow/top/tile_pins_select.tcl flow/top/high_wiring.tcl flow/top/eco_route.sh flow/top/eco_route.tcl flow/top/eco_route_apply.tcl flow/top/eco_def.py flow/common/layer_rc.tcl $(TOP_BACK)
$(TOP_BUILD)/stamps/eco.sha: $(TOP_BUILD)/5_2_route.odb flow/top/eco.tcl flow/top/eco_extract.tcl flow/common/layer_rc.tcl $(TOP_BACK)
$(TOP_BUILD)/stamps/eco2.sha: $(TOP_BUILD)/5_3_eco.odb flow/top/eco.tcl flow/top/eco_extract.tcl flow/common/layer_rc.tcl $(TOP_BACK)
$(TOP_BUILD)/stamps/fill.sha: $(TOP_BUILD)/5_5_low_nets.odb flow/top/final.tcl flow/top/spare_report.tcl flow/top/spare_keepouts.tcl \
	flow/common/layer_rc.tcl $(TOP_BACK)
$(TOP_BUILD)/stamps/gds.sha: $(TOP_BUILD)/6_final.def flow/top/gds_check.py
$(TOP_BUILD)/stamps/image.sha: $(TOP_BUILD)/6_final.def flow/common/layout_image.py
$(TOP_BUILD)/stamps/signoff.sha: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds signoff/bsc_top.toml signoff/bsc_top.limits.toml \
	design.json $(TOP_SDC) $(TOP_RTL)
$(TOP_BUILD)/stamps/stitch.sha $(TOP_BUILD)/stamps/cts.sha $(TOP_BUILD)/stamps/spares.sha $(TOP_BUILD)/stamps/antenna.sha $(TOP_BUILD)/stamps/grt.sha \
	$(TOP_BUILD)/stamps/route.sha $(TOP_BUILD)/stamps/low_nets.sha $(TOP_BUILD)/stamps/eco.sha $(TOP_BUILD)/stamps/eco2.sha $(TOP_BUILD)/stamps/fill.sha: STAMP_FILES = $(TOP_TILE_VIEWS)
$(TOP_BUILD)/stamps/signoff.sha: STAMP_FILES = $(TOP_TILE_VIEWS) build/tile/6_final.gds
$(TOP_BUILD)/stamps/gds.sha: STAMP_FILES = build/tile/6_final.gds build/tile/views/bsc_tile.lef

# Synthesis
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/stamps/synth.sha
	@echo "top: synthesis, BEAMS_PER_PASS = 4"
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@$(TOP_ORFS) FLOW_VARIANT=beams4 clean_synth > $(TOP_BUILD)/logs/1_synth.log 2>&1
	@$(TOP_ORFS) FLOW_VARIANT=beams4 $(abspath $(TOP_ORFS_RESULTS))/beams4/1_2_yosys.v \
		>> $(TOP_BUILD)/logs/1_synth.log 2>&1 || { tail -n 40 $(TOP_BUILD)/logs/1_synth.log; exit 1; }
	@NETLIST=$(TOP_ORFS_RESULTS)/beams4/1_2_yosys.v $(TOP_ENV) $(TOP_OPENROAD) flow/top/synth_count.tcl \
		> $(TOP_BUILD)/reports/1_synth.txt 2>&1 || { cat $(TOP_BUILD)/reports/1_synth.txt; exit 1; }
	@grep -h '^top:' $(TOP_BUILD)/reports/1_synth.txt
	cp $(TOP_ORFS_RESULTS)/beams4/1_2_yosys.v $@

$(TOP_BUILD)/reports/1_synth_beams2.txt: $(TOP_BUILD)/stamps/synth_beams2.sha
	@echo "top: synthesis, BEAMS_PER_PASS = 2"
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@mkdir -p $(TOP_BUILD)/beams2
	@sed 's/BeamsPerPass = 4;/BeamsPerPass = 2;/' rtl/bsc_config_pkg.sv > $(TOP_BUILD)/beams2/bsc_config_pkg.sv
	@grep -q 'BeamsPerPass = 2;' $(TOP_BUILD)/beams2/bsc_config_pkg.sv
	@$(TOP_ORFS) CONFIG_PKG=$(abspath $(TOP_BUILD)/beams2/bsc_config_pkg.sv) FLOW_VARIANT=beams2 clean_synth \
		> $(TOP_BUILD)/logs/1_synth_beams2.log 2>&1
	@$(TOP_ORFS) CONFIG_PKG=$(abspath $(TOP_BUILD)/beams2/bsc_config_pkg.sv) FLOW_VARIANT=beams2 $(abspath $(TOP_ORFS_RESULTS))/beams2/1_2_yosys.v \
		>> $(TOP_BUILD)/logs/1_synth_beams2.log 2>&1 || { tail -n 40 $(TOP_BUILD)/logs/1_synth_beams2.log; exit 1; }
	@NETLIST=$(TOP_ORFS_RESULTS)/beams2/1_2_yosys.v $(TOP_ENV) $(TOP_OPENROAD) flow/top/synth_count.tcl > $@.log 2>&1 || \
		{ cat $@.log; rm -f $@.log; exit 1; }
	@mv $@.log $@
	@grep -h '^top:' $@

# Our own stages
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan.sha
	$(call top_stage,floorplan,2_floorplan)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/stamps/place.sha
	$(call top_stage,place,3_place)

# Early sign-off check of the placed top
$(TOP_BUILD)/reports/signoff_early.txt: $(TOP_BUILD)/stamps/early.sha
	@echo "top: signoff --early"
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@signoff run signoff/bsc_top.toml -j $(TOP_THREADS) -D top_build=$(TOP_BUILD) -D tile_views=$(TOP_TILE_DIR) \
		--early $(TOP_BUILD)/3_place.odb --out $(TOP_BUILD)/signoff_early \
		> $(TOP_BUILD)/logs/signoff_early.log 2>&1 || { cat $(TOP_BUILD)/logs/signoff_early.log; rm -f $@; exit 1; }
	@tail -n 1 $(TOP_BUILD)/logs/signoff_early.log | tee $@

# Back end
$(TOP_BUILD)/4_1_stitch.odb: $(TOP_BUILD)/stamps/stitch.sha
	$(call top_stage,stitch,4_1_stitch)
	@grep -h '^scan:' $(TOP_BUILD)/logs/4_1_stitch.log

$(TOP_BUILD)/scan_chains.tsv: $(TOP_BUILD)/4_1_stitch.odb
	@test -f $@

$(TOP_BUILD)/4_2_cts.odb: $(TOP_BUILD)/stamps/cts.sha
	$(call top_stage,cts,4_2_cts)
	@grep -h '^cts:' $(TOP_BUILD)/logs/4_2_cts.log

$(TOP_BUILD)/4_3_spares.odb: $(TOP_BUILD)/stamps/spares.sha
	$(call top_stage,spares,4_3_spares)
	@grep -h '^spares:' $(TOP_BUILD)/logs/4_3_spares.log

$(TOP_BUILD)/4_4_antenna.odb: $(TOP_BUILD)/stamps/antenna.sha
	$(call top_stage,antenna,4_4_antenna)

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/stamps/grt.sha
	$(call top_stage,global_route,5_1_grt)

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/stamps/route.sha
	$(call top_stage,route,5_2_route)

# Two ECO rounds, each with its own extraction session
$(TOP_BUILD)/5_3_eco.odb: export ECO_ROUND = 1
$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/stamps/eco.sha
	$(call top_stage,eco_extract,5_3_eco_extract)
	$(call top_stage,eco,5_3_eco)

$(TOP_BUILD)/5_4_eco.odb: export ECO_ROUND = 2
$(TOP_BUILD)/5_4_eco.odb: $(TOP_BUILD)/stamps/eco2.sha
	$(call top_stage,eco_extract,5_4_eco_extract)
	$(call top_stage,eco,5_4_eco)

$(TOP_BUILD)/5_5_low_nets.odb: $(TOP_BUILD)/stamps/low_nets.sha
	$(call top_stage,low_nets,5_5_low_nets)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/stamps/fill.sha
	$(call top_stage,final,6_final)

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v: $(TOP_BUILD)/6_final.odb
	@test -f $@

# GDS
# The standard cells, the SRAM and the routed tile are merged by name. The
# .lyt names its LEFs relative to the DEF's real folder, or KLayout streams
# the wires without their vias.
TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_MERGED_GDS := $(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(TOP_PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	$(abspath build/tile/6_final.gds)
# The kit's SRAM stream names these bit-cell kit cells without drawing them.
TOP_SRAM_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
# Stream a routed top's DEF in folder $(1)
define top_stream_gds
	@echo "top: GDS of $(1)"
	@mkdir -p $(1)/objects $(1)/logs $(1)/reports
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/sg13g2.lyt \
		--output $(1)/objects/klayout.lyt \
		--lef-files $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
		$(TOP_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(abspath build/tile/views/bsc_tile.lef) \
		--reference-dir $(1) --map-files $(TOP_PLATFORM)/sg13g2.map
	@GDS_ALLOW_EMPTY='$(TOP_SRAM_EMPTY)' klayout -zz -rd design_name=bsc_top -rd in_def=$(realpath $(1))/6_final.def \
		-rd in_files="$(TOP_MERGED_GDS)" -rd seal_file= -rd out_file=$(1)/6_final.gds \
		-rd tech_file=$(1)/objects/klayout.lyt -rd layer_map=$(TOP_PLATFORM)/sg13g2.map \
		-r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/6_gds.log 2>&1 || \
		{ tail -n 40 $(1)/logs/6_gds.log; rm -f $(1)/6_final.gds; exit 1; }
	@python3 flow/top/gds_check.py $(1)/6_final.gds $(1)/6_final.def > $(1)/reports/6_gds.txt 2>&1 || \
		{ cat $(1)/reports/6_gds.txt; rm -f $(1)/6_final.gds; exit 1; }
	@cat $(1)/reports/6_gds.txt
endef

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/stamps/gds.sha
	$(call top_stream_gds,$(TOP_BUILD))

# Picture of the routed top
runs/top_route.png: $(TOP_BUILD)/stamps/image.sha
	@echo "top: layout picture, routed"
	@mkdir -p $(TOP_BUILD)/logs
	@python3 flow/common/layout_image.py --wires $(TOP_BUILD)/6_final.def $@ \
		$(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
		$(TOP_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef build/tile/views/bsc_tile.lef \
		> $(TOP_BUILD)/logs/image_final.log 2>&1 || \
		{ cat $(TOP_BUILD)/logs/image_final.log; rm -f $@; exit 1; }

# Sign-off
# drc takes most of a whole run at this size, so it runs in the background.
$(TOP_BUILD)/reports/signoff.txt: $(TOP_BUILD)/stamps/signoff.sha
	@echo "top: signoff"
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@signoff run signoff/bsc_top.toml --out $(TOP_BUILD)/signoff -j $(TOP_THREADS) \
		> $(TOP_BUILD)/logs/signoff.log 2>&1 || { cat $(TOP_BUILD)/logs/signoff.log; rm -f $@; exit 1; }
	@tail -n 1 $(TOP_BUILD)/logs/signoff.log | tee $@

clean-top:
	rm -rf $(TOP_BUILD)

.PHONY: FORCE
FORCE:
