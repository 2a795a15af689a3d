# ORFS synthesis settings for bsc_top

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = bsc_top
export DESIGN_NICKNAME = bsc_top

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Sources
# The tile is a black box here and is hardened on its own. Its units are
# still listed, since the front end parses every module that it names.
TILE_UNITS = bsc_temp_correct bsc_beam_accum bsc_phase_quant bsc_atten_quant bsc_tile
TOP_UNITS = bsc_clock_gate bsc_sync bsc_reset_sync bsc_sram_512x64 \
    bsc_pkt_fifo bsc_pkt_decoder bsc_refresh_ctrl bsc_row_seed \
    bsc_taper_table bsc_sram_feeder bsc_output_aligner bsc_top

# BEAMS_PER_PASS comes from the configuration package, which a run at the
# other value replaces by its own copy. Revision B synthesizes its patched
# copy of the RTL from a folder under build/.
RTL_DIR ?= $(PROJECT_ROOT)/rtl
CONFIG_PKG ?= $(RTL_DIR)/bsc_config_pkg.sv
export VERILOG_FILES = $(CONFIG_PKG) $(foreach unit,$(TILE_UNITS) $(TOP_UNITS),$(RTL_DIR)/$(unit).sv)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = bsc_tile
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/top/synth_canonicalize.tcl
export SDC_FILE = $(PROJECT_ROOT)/constraints/bsc_top_func.sdc

# Macros
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

# Slow corner for mapping
export LIB_FILES = $(SRAM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# Mapping
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
