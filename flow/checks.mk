# Own sign-off checks, for the targets that the signoff command does not measure

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME

CHECKS_BUILD := build/checks
CHECKS_STA := timeout 3600 sta -threads 3 -no_init -no_splash -exit
CHECKS_FLAT := check-flat-func-slow check-flat-func-fast check-flat-shift-slow check-flat-shift-fast
CHECKS_FLAT_REVB := check-flat-revb-func-slow check-flat-revb-func-fast check-flat-revb-shift-slow check-flat-revb-shift-fast
OWN_CHECKS := check-xcheck check-feeder-idle check-fabric-reset check-scan-tile check-scan-top $(CHECKS_FLAT) check-tm2-tile check-tm2-top check-ir \
	check-spare-access check-scan-revb $(CHECKS_FLAT_REVB) check-antenna-tile check-antenna-top check-antenna-revb

.PHONY: own-checks own-checks-cases $(OWN_CHECKS)

# Every check runs, and the closing line counts the failures
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Four-state reset simulation of the RTL
check-xcheck:
	@echo "check: xcheck"
	@flow/checks/xcheck

# SRAM pins of the feeder, held while a half is idle
check-feeder-idle:
	@echo "check: feeder idle pins"
	@flow/checks/feeder_idle

# Words around a fabric reset: none taken half cleared, none executed from
# the first fabric edges after the fall
check-fabric-reset:
	@echo "check: fabric reset"
	@flow/checks/fabric_reset

# Scan shift through every chain of the final netlists
check-scan-tile:
	@echo "check: scan shift, tile"
	@flow/checks/scan_shift tile

check-scan-top:
	@echo "check: scan shift, top"
	@flow/checks/scan_shift top

# Flat timing, one session for each mode and corner
$(CHECKS_FLAT): check-flat-%:
	@echo "check: flat timing, $(subst -, ,$*)"
	@mkdir -p $(CHECKS_BUILD)/flat_timing
	@FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
		$(CHECKS_STA) flow/checks/flat_timing.tcl > $(CHECKS_BUILD)/flat_timing/$*.log 2>&1; \
		status=$$?; \
		grep -E '^(PASS|FAIL|PENDING) ' $(CHECKS_BUILD)/flat_timing/$*.log || echo "FAIL flat $*: no result, see $(CHECKS_BUILD)/flat_timing/$*.log"; \
		test $$status -eq 0

# Revision B, from its ECO database: the chains and flat timing again
check-scan-revb:
	@echo "check: scan shift, top revision B"
	@flow/checks/scan_shift top --netlist build/revb/6_final.v --name revb

$(CHECKS_FLAT_REVB): check-flat-revb-%:
	@echo "check: flat timing, revision B, $(subst -, ,$*)"
	@mkdir -p $(CHECKS_BUILD)/flat_timing_revb
	@FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
		FLAT_TOP_NETLIST=build/revb/6_final.v FLAT_TOP_SPEF=build/revb/6_final_$(word 2,$(subst -, ,$*)).spef \
		$(CHECKS_STA) flow/checks/flat_timing.tcl > $(CHECKS_BUILD)/flat_timing_revb/$*.log 2>&1; \
		status=$$?; \
		grep -E '^(PASS|FAIL|PENDING) ' $(CHECKS_BUILD)/flat_timing_revb/$*.log || echo "FAIL flat revb $*: no result, see $(CHECKS_BUILD)/flat_timing_revb/$*.log"; \
		test $$status -eq 0

# TopMetal2 spacing of wide lines
check-tm2-tile:
	@echo "check: TopMetal2 spacing, tile"
	@timeout 1800 $(PYTHON_EXE) flow/checks/tm2_spacing.py build/tile/6_final.gds bsc_tile

check-tm2-top:
	@echo "check: TopMetal2 spacing, top"
	@timeout 1800 $(PYTHON_EXE) flow/checks/tm2_spacing.py build/top/6_final.gds bsc_top

# IR drop of both levels together
check-ir:
	@echo "check: IR drop sum"
	@$(PYTHON_EXE) flow/checks/ir_sum.py

# Spare gates of revision A whose pins its wires leave no Metal2 access to
check-spare-access:
	@echo "check: spare access, top"
	@mkdir -p $(CHECKS_BUILD)
	@python3 flow/top/eco_pin_access.py --check build/top/6_final.def \
		$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef > $(CHECKS_BUILD)/spare_access.txt

# Antenna ratios of each GDS, the wire inside the tiles and SRAMs included,
# a diode or driver counting only from the metal that joins it
check-antenna-tile:
	@echo "check: antennas of the GDS, tile"
	@$(PYTHON_EXE) flow/checks/antenna_gds.py build/tile/6_final.gds bsc_tile $(CHECKS_BUILD)/antenna_tile

check-antenna-top:
	@echo "check: antennas of the GDS, top"
	@$(PYTHON_EXE) flow/checks/antenna_gds.py build/top/6_final.gds bsc_top $(CHECKS_BUILD)/antenna_top

check-antenna-revb:
	@echo "check: antennas of the GDS, top revision B"
	@$(PYTHON_EXE) flow/checks/antenna_gds.py build/revb/6_final.gds bsc_top $(CHECKS_BUILD)/antenna_revb

# Bad inputs
# Each case must fail its check. The TopMetal2 case also runs a good input,
# and passes only when the good one passes and the bad one fails.
own-checks-cases:
	@failed=0; \
	for case in "tests/cases/xcheck_lost_reset.sh" "tests/cases/scan_skip_flop.py" \
		"tests/cases/tile_bench_lost_reset.sh" "tests/cases/revb_bench_on_revision_a.sh" \
		"tests/cases/feeder_idle_release_1_2.sh" \
		"tests/cases/fabric_reset_release_1_3.sh" "tests/cases/fabric_reset_clear_removed.sh" \
		"tests/cases/fabric_reset_pin_only.sh" "tests/cases/fabric_reset_clear_stuck.sh" \
		"tests/cases/flat_timing_placed_top.sh" "tests/cases/flat_timing_stale_pending.sh" \
		"tests/cases/views_max_below_min.sh" \
		"tests/cases/lef_antenna_undriven_output.sh" "tests/cases/eco_route_moved_wire.sh" \
		"tests/cases/power_breakdown_off_total.sh" "tests/cases/power_breakdown_unannotated.sh" \
		"tests/cases/spares_moved_cell.sh" "tests/cases/spare_access_covered.sh" \
		"$(PYTHON_EXE) tests/cases/eco_logic_window_mismatch.py" \
		"$(PYTHON_EXE) flow/checks/ir_sum.py --top tests/cases/ir_sum_no_figure.json" \
		"$(PYTHON_EXE) flow/checks/ir_sum.py --top tests/cases/ir_sum_over.json"; do \
		echo "case: $$case"; \
		$$case; status=$$?; \
		if [ $$status -ne 1 ]; then echo "case did not fail its check (exit $$status)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "case: tests/cases/tm2_spacing_cases.py"; \
	$(PYTHON_EXE) tests/cases/tm2_spacing_cases.py || failed=$$((failed + 1)); \
	echo "case: tests/cases/antenna_gds_cases.py"; \
	$(PYTHON_EXE) tests/cases/antenna_gds_cases.py || failed=$$((failed + 1)); \
	echo "own check cases: $$failed unexpected"; \
	test $$failed -eq 0
