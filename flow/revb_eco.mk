# Revision B: synthesis of the patched RTL and the logic of its metal-only ECO

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

REVB_BUILD := build/revb
REVB_RTL_PATCHES := eco/revision_b/rtl.patch
REVB_TOOLS := $(shell yosys -V 2>/dev/null) $(shell $(PYTHON_EXE) -c 'import numpy; print("numpy", numpy.__version__)' 2>/dev/null)
REVB_STAMP := sh flow/common/stamp.sh

# Revision A's layout netlist, which holds the spares
REVB_LAYOUT ?= build/top/6_final.v
REVB_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
REVB_TILE_LIB ?= build/tile/views/bsc_tile_slow.lib
REVB_MACRO_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $(REVB_TILE_LIB)
REVB_LOGIC = $(PYTHON_EXE) flow/eco/logic_patch.py --layout $(REVB_LAYOUT) --revb $(REVB_BUILD)/synth.v \
	--liberty $(REVB_LIBERTY) $(foreach lib,$(REVB_MACRO_LIBS),--macro-lib $(lib))

# Synthesis reads its own patched copy of the RTL, so that it never waits
# for the simulation sources of revision B.
REVB_SYNTH_SRC := $(REVB_BUILD)/synth_src
REVB_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/top/config.mk) RTL_DIR=$(abspath $(REVB_SYNTH_SRC)/rtl) \
	WORK_HOME=$(abspath $(REVB_BUILD)/orfs) NUM_CORES=2 FLOW_VARIANT=revb
REVB_ORFS_RESULTS := $(REVB_BUILD)/orfs/results/ihp-sg13g2/bsc_top/revb

.PHONY: revb-synth revb-logic-patch
revb-synth: $(REVB_BUILD)/synth.v
revb-logic-patch: $(REVB_BUILD)/logic_patch.json

# Stamps
$(REVB_BUILD)/stamps/%.sha: FORCE
	@STAMP_EXTRA="$(REVB_TOOLS) $(STAMP_VARS)" $(REVB_STAMP) $@ $(filter-out FORCE,$^)

$(REVB_BUILD)/stamps/synth.sha: flow/top/config.mk flow/top/synth_canonicalize.tcl $(wildcard rtl/*.sv) \
	$(REVB_RTL_PATCHES) constraints/bsc_top_func.sdc
$(REVB_BUILD)/stamps/logic_patch.sha: $(REVB_BUILD)/synth.v $(REVB_LAYOUT) $(REVB_LIBERTY) $(REVB_MACRO_LIBS) \
	flow/eco/logic_patch.py

# Synthesis
$(REVB_BUILD)/synth.v: $(REVB_BUILD)/stamps/synth.sha
	@echo "revb: synthesis of the patched RTL"
	@rm -rf $(REVB_SYNTH_SRC)
	@mkdir -p $(REVB_SYNTH_SRC) $(REVB_BUILD)/logs
	@cp -r rtl $(REVB_SYNTH_SRC)/rtl
	@for patch in $(REVB_RTL_PATCHES); do \
		patch -s -p1 -d $(REVB_SYNTH_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@$(REVB_ORFS) clean_synth > $(REVB_BUILD)/logs/1_synth.log 2>&1
	@$(REVB_ORFS) $(abspath $(REVB_ORFS_RESULTS))/1_2_yosys.v >> $(REVB_BUILD)/logs/1_synth.log 2>&1 || \
		{ tail -n 40 $(REVB_BUILD)/logs/1_synth.log; exit 1; }
	cp $(REVB_ORFS_RESULTS)/1_2_yosys.v $@

# Logic of the ECO
$(REVB_BUILD)/logic_patch.json: $(REVB_BUILD)/stamps/logic_patch.sha
	@echo "revb: logic patch against $(REVB_LAYOUT)"
	@mkdir -p $(REVB_BUILD)/logs
	@$(REVB_LOGIC) --work $(REVB_BUILD)/logic --out $@ > $(REVB_BUILD)/logs/logic_patch.log 2>&1; \
		status=$$?; cat $(REVB_BUILD)/logs/logic_patch.log; test $$status -eq 0 || { rm -f $@; exit 1; }

# Check of a written patch
# Runs the verification alone, on the patch that the search wrote or on any
# other, such as the bad one of the check's case.
REVB_CHECK_PATCH ?= $(REVB_BUILD)/logic_patch.json
REVB_CHECK_WORK ?= $(REVB_BUILD)/logic_check
.PHONY: revb-logic-check
revb-logic-check: $(REVB_BUILD)/synth.v
	@echo "revb: check of $(REVB_CHECK_PATCH)"
	@$(REVB_LOGIC) --work $(REVB_CHECK_WORK) --check $(REVB_CHECK_PATCH)

# Metal-only ECO on revision A's routed top
# The patch's gates go onto the nearest free spares of their types, the
# touched nets are routed with every other net held, and the result gets
# revision A's extraction, GDS stream and views. Every stage reads revision
# A's final database, never makes it.
REVB_OPENROAD := openroad -threads 8 -no_init -no_splash -exit
REVB_ENV := TOP_BUILD_DIR=$(REVB_BUILD) TILE_VIEWS_DIR=build/tile/views
REVB_BACK := flow/top/load.tcl flow/common/reports.tcl flow/common/corners.tcl constraints/bsc_top_func.sdc \
	constraints/bsc_top_shift.sdc
.PHONY: revb-route revb-final revb-gds revb-signoff
revb-route: $(REVB_BUILD)/5_2_eco_route.odb
revb-final: $(REVB_BUILD)/6_final.odb
revb-gds: $(REVB_BUILD)/6_final.gds
revb-signoff: $(REVB_BUILD)/reports/signoff.txt

$(REVB_BUILD)/stamps/connect.sha: $(REVB_BUILD)/logic_patch.json build/top/6_final.odb build/top/6_final.def flow/top/eco_spares.tcl \
	flow/top/eco_revb.sh flow/top/eco_pin_access.py flow/top/eco_route.sh flow/top/eco_route.tcl flow/top/eco_route_apply.tcl flow/top/eco_def.py flow/top/load.tcl
$(REVB_BUILD)/stamps/final.sha: $(REVB_BUILD)/5_2_eco_route.odb flow/top/eco_final.tcl flow/top/spare_report.tcl \
	flow/common/layer_rc.tcl $(REVB_BACK)
$(REVB_BUILD)/stamps/gds.sha: $(REVB_BUILD)/6_final.def flow/top/gds_check.py
$(REVB_BUILD)/stamps/signoff.sha: $(REVB_BUILD)/6_final.odb $(REVB_BUILD)/6_final.gds signoff/bsc_top_revb.toml \
	signoff/bsc_top.limits.toml eco/revision_b/design.json $(REVB_BUILD)/src/patched $(REVB_BUILD)/synth.v

define revb_stage
	@mkdir -p $(REVB_BUILD)/logs
	@echo "revb: $(1)"
	@QT_QPA_PLATFORM=offscreen $(REVB_ENV) $(2) $(REVB_OPENROAD) flow/top/$(1).tcl > $(REVB_BUILD)/logs/$(3).log 2>&1 || \
		{ tail -n 40 $(REVB_BUILD)/logs/$(3).log; rm -f $@; exit 1; }
	@grep -h '^eco\|^revb:\|^spares:' $(REVB_BUILD)/logs/$(3).log || true
endef

$(REVB_BUILD)/5_2_eco_route.odb: $(REVB_BUILD)/stamps/connect.sha
	@echo "revb: spares wired and routed"
	@mkdir -p $(REVB_BUILD)/logs
	@QT_QPA_PLATFORM=offscreen $(REVB_ENV) flow/top/eco_revb.sh build/top/6_final.odb $(REVB_BUILD)/logic_patch.json \
		$(REVB_BUILD)/eco > $(REVB_BUILD)/logs/5_2_eco_route.log 2>&1 || \
		{ tail -n 40 $(REVB_BUILD)/logs/5_2_eco_route.log; rm -f $@; exit 1; }
	@grep -h '^revb\|^eco: [0-9]\|^eco route: [0-9d]\|^eco_def: [0-9]' $(REVB_BUILD)/logs/5_2_eco_route.log
	@cp $(REVB_BUILD)/eco/5_2_eco_route.odb $@

$(REVB_BUILD)/6_final.odb: $(REVB_BUILD)/stamps/final.sha
	$(call revb_stage,eco_final,,6_final)

$(REVB_BUILD)/6_final.def $(REVB_BUILD)/6_final.v: $(REVB_BUILD)/6_final.odb
	@test -f $@

$(REVB_BUILD)/6_final.gds: $(REVB_BUILD)/stamps/gds.sha
	$(call top_stream_gds,$(REVB_BUILD))

$(REVB_BUILD)/reports/signoff.txt: $(REVB_BUILD)/stamps/signoff.sha
	@echo "revb: signoff"
	@mkdir -p $(REVB_BUILD)/logs $(REVB_BUILD)/reports
	@signoff run signoff/bsc_top_revb.toml --out $(REVB_BUILD)/signoff -j 8 \
		> $(REVB_BUILD)/logs/signoff.log 2>&1 || { cat $(REVB_BUILD)/logs/signoff.log; rm -f $@; exit 1; }
	@tail -n 1 $(REVB_BUILD)/logs/signoff.log | tee $@
