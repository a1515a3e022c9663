export PLATFORM = ihp-sg13g2
export DESIGN_NAME = pcc_engine
export DESIGN_NICKNAME = pcc_engine

project_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
level_dir := $(project_dir)/flow/engine
hook_dir := $(project_dir)/flow/scripts
sram_dir := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(project_dir)/rtl/pcc_pkg.sv \
                       $(sort $(wildcard $(project_dir)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(project_dir)/rtl/engine/*.sv))
export SDC_FILE = $(project_dir)/flow/sdc/pcc_engine.sdc

# memories
memories := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(memories),$(sram_dir)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(memories),$(sram_dir)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(memories),$(sram_dir)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(memories),$(sram_dir)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(memories),$(sram_dir)/lib/$(m)_fast_1p32V_m55C.lib)

# corners
# The flow repairs timing at the slow and the fast corner together, so hold is fixed where it binds.
export CORNERS = slow fast

# cells
# Pads would serve ABC as buffers. Decap cells are kept out of synthesis, repair and fill, and go in by
# insert_decap before detailed routing, where they stay clean.
export DONT_USE_CELLS += sg13g2_IOPad* sg13g2_decap_4 sg13g2_decap_8
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# synthesis
# ABC's area script maps for delay on this kit, and its buffers are removed again before placement.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
# kept whole, under the names the front end gives them, so that placement can hold them in the MAC band
export SYNTH_KEEP_MODULES = pcc_engine_coef$$pcc_engine.u_coef_unit pcc_engine_accumulator$$pcc_engine.u_accumulator
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_CANONICALIZE_TCL = $(hook_dir)/synth_canonicalize.tcl

include $(level_dir)/floorplan.mk
include $(level_dir)/place.mk
