export PLATFORM = ihp-sg13g2
export DESIGN_NAME = pcc_bank
export DESIGN_NICKNAME = pcc_bank

project_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
level_dir := $(project_dir)/flow/bank
hook_dir := $(project_dir)/flow/scripts
sram_dir := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ENGINE_VIEW_VARIANT ?= base
engine_dir := $(abspath $(WORK_HOME)/../pcc_engine/results/ihp-sg13g2/pcc_engine/$(ENGINE_VIEW_VARIANT))

# sources and constraints
# The partitions are read for their ports only and enter as hard macros.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(project_dir)/rtl/pcc_pkg.sv \
                       $(sort $(wildcard $(project_dir)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(project_dir)/rtl/engine/*.sv)) \
                       $(sort $(wildcard $(project_dir)/rtl/bank/*.sv))
export SYNTH_BLACKBOXES = pcc_engine
export SDC_FILE = $(project_dir)/flow/sdc/pcc_bank.sdc

# memories and partitions
# The partition's LEF and GDS come from its routed database, and each of its Liberty views is written in a
# session of its own.
memories := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(memories),$(sram_dir)/lef/$(m).lef) $(engine_dir)/pcc_engine.lef
export ADDITIONAL_GDS = $(foreach m,$(memories),$(sram_dir)/gds/$(m).gds) $(engine_dir)/6_final.gds
# The coefficient memory's view is read as well: its wrapper is among the sources, and the reader rejects a
# module that names an unknown cell even where nothing instantiates it.
export ADDITIONAL_TYP_LIBS = $(foreach m,$(memories) RM_IHPSG13_2P_256x32_c2_bm_bist,$(sram_dir)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(memories),$(sram_dir)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(engine_dir)/pcc_engine_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(memories),$(sram_dir)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(engine_dir)/pcc_engine_fast.lib

# corners
export CORNERS = slow fast

# cells
export DONT_USE_CELLS += sg13g2_IOPad* sg13g2_decap_4 sg13g2_decap_8
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_CANONICALIZE_TCL = $(hook_dir)/synth_canonicalize.tcl

include $(level_dir)/floorplan.mk
include $(level_dir)/place.mk
