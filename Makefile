# Knysna-BSC build

.PHONY: all
all: tile-place

include flow/tile.mk
-include flow/top.mk
-include flow/checks.mk
-include flow/revb_eco.mk
include flow/views.mk
include flow/revb.mk
include flow/power.mk

SIGNOFF_CORES := 8

# Landing checks
# The function checks of both levels and of revision B's top, the tile
# through placement, the top through placement, the early sign-off of each
# placed level, and the floorplan targets of both. The top is placed in a
# folder of its own against the placed tile's abstract, whose timing is an
# estimate, so that the tile need not be routed first.
CI_TOP_BUILD := build/ci/top
.PHONY: ci ci-function ci-floorplan ci-top-abstract
ci: ci-function ci-tile ci-top-abstract ci-floorplan
	@echo "ci: 4 passed, 0 failed"

ci-function:
	signoff run signoff/bsc_top.toml --only lock,design,bench,mutants,coverage \
		--out build/ci/bsc_top -j $(SIGNOFF_CORES)
	signoff run signoff/bsc_tile.toml --only lock,design,bench,mutants,coverage \
		--out build/ci/bsc_tile -j $(SIGNOFF_CORES)
	@$(MAKE) --no-print-directory revb-function
	@$(MAKE) --no-print-directory check-fabric-reset

ci-top-abstract: tile-abstract
	@$(MAKE) --no-print-directory ci-top TOP_BUILD=$(CI_TOP_BUILD) TOP_TILE_DIR=build/tile/abstract

ci-floorplan: build/tile/5_place.odb
	test -f $(CI_TOP_BUILD)/3_place.odb
	LEVEL=bsc_tile STAGE=place ODB=build/tile/5_place.odb \
		openroad -no_init -no_splash -exit flow/common/check_floorplan.tcl
	LEVEL=bsc_top STAGE=place ODB=$(CI_TOP_BUILD)/3_place.odb \
		openroad -no_init -no_splash -exit flow/common/check_floorplan.tcl

# Full sign-off
# Every level from its RTL to GDS, the signoff command on each, then our own
# scripts and the floorplan targets of the routed levels. Every step runs
# even when an earlier one fails, and the closing line counts the failures.
SIGNOFF_STEPS := tile-final tile-signoff top-gds views top-signoff revb-gds views-revb revb-signoff \
	power-breakdown floorplan-final own-checks
.PHONY: signoff floorplan-final
signoff:
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		$(MAKE) --no-print-directory $$step || failed=$$((failed + 1)); \
	done; \
	echo "signoff: $$failed of $(words $(SIGNOFF_STEPS)) steps failed"; \
	test $$failed -eq 0

floorplan-final: build/tile/6_final.odb build/top/6_final.odb build/revb/6_final.odb
	LEVEL=bsc_tile STAGE=final ODB=build/tile/6_final.odb \
		openroad -no_init -no_splash -exit flow/common/check_floorplan.tcl
	LEVEL=bsc_top STAGE=final ODB=build/top/6_final.odb \
		openroad -no_init -no_splash -exit flow/common/check_floorplan.tcl
	LEVEL=bsc_top STAGE=final ODB=build/revb/6_final.odb \
		openroad -no_init -no_splash -exit flow/common/check_floorplan.tcl
