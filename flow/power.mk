# Power breakdown of each level, from its sign-off run's database and activity

POWER_BUILD := build/power
POWER_OPENROAD := openroad -threads 1 -no_init -no_splash -exit
POWER_SOURCES := flow/power/breakdown.tcl flow/power/breakdown.py

.PHONY: power-breakdown power-tile power-top power-revb
power-breakdown: power-tile power-top power-revb
power-tile: $(POWER_BUILD)/bsc_tile/breakdown.txt
power-top: $(POWER_BUILD)/bsc_top/breakdown.txt
power-revb: $(POWER_BUILD)/bsc_top_revb/breakdown.txt

$(POWER_BUILD)/stamps/%.sha: FORCE
	@STAMP_EXTRA="$(shell openroad -version 2>/dev/null)" sh flow/common/stamp.sh $@ $(filter-out FORCE,$^) $(STAMP_FILES)

$(POWER_BUILD)/stamps/bsc_tile.sha: build/tile/reports/signoff.txt $(POWER_SOURCES) constraints/bsc_tile_func.sdc
$(POWER_BUILD)/stamps/bsc_tile.sha: STAMP_FILES = $(addprefix build/tile/signoff/,report.json layout/final.odb activity/activity.tcl)
$(POWER_BUILD)/stamps/bsc_top.sha: build/top/reports/signoff.txt build/tile/reports/signoff.txt $(POWER_SOURCES) constraints/bsc_top_func.sdc
$(POWER_BUILD)/stamps/bsc_top.sha: STAMP_FILES = $(addprefix build/top/signoff/,report.json layout/final.odb activity/activity.tcl) \
	build/tile/signoff/report.json
$(POWER_BUILD)/stamps/bsc_top_revb.sha: build/revb/reports/signoff.txt build/tile/reports/signoff.txt $(POWER_SOURCES) constraints/bsc_top_func.sdc
$(POWER_BUILD)/stamps/bsc_top_revb.sha: STAMP_FILES = $(addprefix build/revb/signoff/,report.json layout/final.odb activity/activity.tcl) \
	build/tile/signoff/report.json

# $(1) level, $(2) its sign-off run folder
# The top counts each tile at the power of the tile's own run, as sign-off
# does, so the tile's report goes with it.
define power_breakdown
	@echo "power: $(1) from $(2)"
	@mkdir -p $(@D)
	@rm -f $@
	@POWER_RUN=$(2) POWER_LEVEL=$(1:_revb=) POWER_OUT=$(@D) \
		$(POWER_OPENROAD) flow/power/breakdown.tcl > $(@D)/breakdown.log 2>&1 || \
		{ tail -n 20 $(@D)/breakdown.log; exit 1; }
	@python3 flow/power/breakdown.py $(1) $(@D) $(2)/report.json build/tile/signoff/report.json > $(@D)/summary.log 2>&1 || \
		{ cat $(@D)/summary.log; rm -f $@; exit 1; }
	@head -n 14 $@
endef

$(POWER_BUILD)/bsc_tile/breakdown.txt: $(POWER_BUILD)/stamps/bsc_tile.sha
	$(call power_breakdown,bsc_tile,build/tile/signoff)

$(POWER_BUILD)/bsc_top/breakdown.txt: $(POWER_BUILD)/stamps/bsc_top.sha
	$(call power_breakdown,bsc_top,build/top/signoff)

$(POWER_BUILD)/bsc_top_revb/breakdown.txt: $(POWER_BUILD)/stamps/bsc_top_revb.sha
	$(call power_breakdown,bsc_top_revb,build/revb/signoff)
