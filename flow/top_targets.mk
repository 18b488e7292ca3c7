# ------------------------------------------------------------------------------
# top_targets.mk   Top floorplan and placement targets
# ------------------------------------------------------------------------------

TOP_WORK    := $(CURDIR)/build/rip_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/rip_top/base
TOP_CONFIG  := $(CURDIR)/flow/rip_top.mk
TOP_NETLIST ?= $(TOP_WORK)/synth/rip_top.v
TOP_SDC     ?= $(CURDIR)/constraints/rip_top.sdc
TOP_THREADS ?= 4

TOP_SCRIPTS := $(addprefix $(CURDIR)/flow/,rip_top.mk top_die.tcl top_floorplan.tcl top_pins.tcl top_pdn.tcl scan_swap.tcl)

# ------------------------------------------------------------------ partition views
# The partition abstract and timing views are used once the partition flow has
# written them. Before that, early views are made from the partition's latest
# database (placed, else floorplan), which has the outline, the pins and the
# M6 supply straps.
PART_VIEW_HOME ?= $(CURDIR)/build/rip_part
PART_RESULTS   ?= $(CURDIR)/build/rip_part/results/asap7/rip_part/base
PART_SDC       ?= $(CURDIR)/constraints/rip_part.sdc

ifneq ($(wildcard $(PART_VIEW_HOME)/rip_part.lef),)
TOP_VIEW_DIR := $(PART_VIEW_HOME)
else
TOP_VIEW_DIR := $(TOP_WORK)/part_views
TOP_PART_DB  ?= $(lastword $(wildcard $(PART_RESULTS)/2_floorplan.odb $(PART_RESULTS)/3_place.odb))
endif

TOP_PART_VIEWS := $(addprefix $(TOP_VIEW_DIR)/,rip_part.lef rip_part_slow.lib rip_part_fast.lib)

EARLY_VIEWS = $(if $(TOP_PART_DB),,$(error no partition database in $(PART_RESULTS))) \
    VIEW_DIR=$(TOP_WORK)/part_views PART_DB=$(TOP_PART_DB) PART_SDC=$(PART_SDC) \
    $(ROUTER) $(CURDIR)/flow/top_part_abstract.tcl

$(TOP_WORK)/part_views/rip_part.lef $(TOP_WORK)/part_views/rip_part_slow.lib &: $(TOP_PART_DB) $(PART_SDC) $(CURDIR)/flow/top_part_abstract.tcl
	VIEW_CORNER=slow $(EARLY_VIEWS)

$(TOP_WORK)/part_views/rip_part_fast.lib: $(TOP_PART_DB) $(PART_SDC) $(CURDIR)/flow/top_part_abstract.tcl
	VIEW_CORNER=fast $(EARLY_VIEWS)

# ------------------------------------------------------------------ flow
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(FLOW_TOOLS) \
    DESIGN_CONFIG=$(TOP_CONFIG) \
    WORK_HOME=$(TOP_WORK) \
    NUM_CORES=$(TOP_THREADS) \
    TOP_NETLIST=$(TOP_NETLIST) \
    TOP_SDC=$(TOP_SDC) \
    PART_LEF=$(TOP_VIEW_DIR)/rip_part.lef \
    PART_SLOW_LIB=$(TOP_VIEW_DIR)/rip_part_slow.lib \
    PART_FAST_LIB=$(TOP_VIEW_DIR)/rip_part_fast.lib

# The netlist comes from the synthesis target, so the flow starts from its
# database step and never runs its own synthesis.
$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_PART_VIEWS)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_SCRIPTS)
	$(TOP_FLOW) do-floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/2_floorplan.def $(TOP_RESULTS)/3_3_place_gp.def: $(TOP_RESULTS)/%.def: $(TOP_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(ROUTER) $(FLOW_HOME)/scripts/write_def.tcl

# ------------------------------------------------------------------ targets
.PHONY: floorplan-top place-top
floorplan-top: $(TOP_RESULTS)/2_floorplan.def
place-top: $(TOP_RESULTS)/3_3_place_gp.def
