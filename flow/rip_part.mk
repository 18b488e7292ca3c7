# ------------------------------------------------------------------------------
# rip_part.mk   Partition flow settings
# ------------------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PART_BUILD  ?= $(PROJECT_DIR)/build/rip_part

export PLATFORM        = asap7
export DESIGN_NAME     = rip_part
export DESIGN_NICKNAME = rip_part

# ------------------------------------------------------------------ synthesis
# The netlist comes from the project's own synthesis script, which keeps the
# hierarchy as the two settings below ask; the sources are those of the
# partition's sign-off design file.
export VERILOG_FILES      = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/designs/rip_part.json"))["files"]))'))
export SDC_FILE           = $(PROJECT_DIR)/constraints/rip_part.sdc
export PART_SDC           = $(SDC_FILE)
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The platform sets its own list after this file, so it is overridden here.
# DFFHQx4 and DFFLQx4 have no scan twin, the scan flops are swapped in by
# script, and clock gates are only instantiated.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# ------------------------------------------------------------------ macros
# The register file's abstract is a run-time copy with a wider M4
# obstruction, which the Makefile writes.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PART_BUILD)/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------ corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------ floorplan
# DIE_AREA and CORE_AREA come from part_floorplan.tcl on the synthesized netlist.
include $(PART_BUILD)/floorplan.mk

export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/part_pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/part_macros.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/part_pdn.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16

# ------------------------------------------------------------------ routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# ------------------------------------------------------------------ placement
export PLACE_DENSITY              = 0.60
export POST_GLOBAL_PLACE_TCL      = $(PROJECT_DIR)/flow/scan_stitch.tcl

# ------------------------------------------------------------------ clock tree and repair
# Port budgets follow the tree, so timing repair waits for the constraints to
# be read again after it.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/part_pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/part_post_cts.tcl

# Flat timing of the top reads hold inside the partition 4 to 6 ps worse than
# the partition alone, so repair keeps 5 ps in hand. A 10 ps margin would put
# buffers on about 2,100 scan inputs instead of 750.
export HOLD_SLACK_MARGIN      = 5

# ------------------------------------------------------------------ final report
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/part_final_timing.tcl
