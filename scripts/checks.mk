# ------------------------------------------------------------------------------
# checks.mk   Scan, reset, threshold-voltage, flat timing and utilization checks
# ------------------------------------------------------------------------------

.PHONY: check-scan-part check-scan-top check-reset-x check-slvt-part check-slvt-top check-flat-timing check-util-part check-ir-top report-clock-top

CHECKS = $(CURDIR)/build/checks

# ------------------------------------------------------------------ final netlists
# Taps, fillers and decaps are left out of the netlist, since they have no logic.
CHECK_PART_NETLIST = $(CHECKS)/rip_part_final.v

$(CHECK_PART_NETLIST): $(PART_RESULTS)/6_final.gds tools/prove_netlist.tcl
	@mkdir -p $(@D)
	PROVE_DB=$(PART_RESULTS)/6_final.odb PROVE_NETLIST=$@ $(ROUTER) tools/prove_netlist.tcl > $(@:.v=.log) 2>&1
	@test -s $@

CHECK_TOP_RESULTS = $(TOP_BUILD)/results/asap7/rip_top/base
CHECK_TOP_NETLIST = $(CHECKS)/rip_top_final.v

# The final stages write the database and then the stream, which is the
# target that make has a rule for.
$(CHECK_TOP_NETLIST): $(CHECK_TOP_RESULTS)/6_final.gds tools/prove_netlist.tcl
	@mkdir -p $(@D)
	PROVE_DB=$(CHECK_TOP_RESULTS)/6_final.odb PROVE_NETLIST=$@ $(ROUTER) tools/prove_netlist.tcl > $(@:.v=.log) 2>&1
	@test -s $@

# ------------------------------------------------------------------ cell models
# The kit's models are RVT only, so each is copied under its LVT and SLVT
# names as well. Flops and latches get a 10 ps clock-to-output delay, so that
# data launched through a zero-delay clock tree cannot race a later clock edge.
CHECK_KIT_MODELS   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELLS        = $(CHECKS)/asap7_cells.v
CHECK_MACRO_MODELS = rtl/models/fakeram_256x64.v rtl/models/fakeregfile_128x64.v

$(CHECK_CELLS): $(wildcard $(CHECK_KIT_MODELS)/asap7sc7p5t_*.v)
	@mkdir -p $(@D)
	for vt in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' $^; \
	done > $@
	@grep -q 'module SDFHx1_ASAP7_75t_SL' $@ && grep -q 'buf #0.01 (QN' $@ || { echo "$@: models not renamed or delayed"; rm $@; exit 1; }

# ------------------------------------------------------------------ scan shift
check-scan-part: $(CHECK_PART_NETLIST) $(CHECK_CELLS)
	SIMULATE='$(SIMULATE)' scripts/scan_shift.sh $(CHECK_PART_NETLIST) $(CHECK_CELLS) $(CHECKS)/scan_part $(CHECK_MACRO_MODELS)

# The top's chains pass through the four partitions, so both netlists are read.
check-scan-top: $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) $(CHECK_CELLS)
	SIMULATE='$(SIMULATE)' SCAN_TOP=rip_top scripts/scan_shift.sh $(CHECK_TOP_NETLIST),$(CHECK_PART_NETLIST) \
	    $(CHECK_CELLS) $(CHECKS)/scan_top $(CHECK_MACRO_MODELS)

# ------------------------------------------------------------------ reset
# Every run goes ahead after a failure, so that one call reports all three.
check-reset-x: $(CHECK_PART_NETLIST) $(CHECK_CELLS)
	status=0; \
	SIMULATE='$(SIMULATE)' scripts/reset_x.sh rip_part $(CHECKS)/reset_part $(PART_RTL) $(MODELS) || status=1; \
	SIMULATE='$(SIMULATE)' scripts/reset_x.sh rip_part $(CHECKS)/reset_part_netlist \
	    $(CHECK_PART_NETLIST) $(CHECK_CELLS) $(CHECK_MACRO_MODELS) || status=1; \
	SIMULATE='$(SIMULATE)' scripts/reset_x.sh rip_top $(CHECKS)/reset_top $(TOP_RTL) $(MODELS) || status=1; \
	exit $$status

# ------------------------------------------------------------------ threshold voltage
check-slvt-part: $(PART_FINAL_DEF)
	python3 scripts/slvt_share.py $(PART_FINAL_DEF)

# The whole design counts the top's own cells and the partition's four times.
check-slvt-top: $(PART_FINAL_DEF) $(TOP_WORK)/rip_top_final.def
	python3 scripts/slvt_share.py $(TOP_WORK)/rip_top_final.def 4*$(PART_FINAL_DEF)

# ------------------------------------------------------------------ flat timing
# The top is timed flat once its final database exists, and the partition
# alone until then. Each partition copy reads the partition's own SPEF.
CHECK_PART_SPEF = $(PART_RESULTS)/6_final.spef
CHECK_TOP_SPEF  = $(CHECK_TOP_RESULTS)/6_final.spef
FLAT_LEVEL     ?= $(if $(wildcard $(CHECK_TOP_RESULTS)/6_final.odb),rip_top,rip_part)
FLAT_CORNERS    = SS FF
FLAT_MODES      = func shift
FLAT_DIR       ?= $(CHECKS)/flat

# Flat timing reads the sign-off command's own extraction of each level, with
# CORNER standing for the corner, and not the flow's. The flow's extraction
# reads about 9 % more capacitance and took 18 ps of setup slack from the
# ECO-b top against sign-off. The level's sign-off run must therefore come
# first, after its last layout. FLAT_EXTRACTIONS pairs each level's sign-off
# configuration with its make target, and the check stops when an extraction
# is missing or its run's report gives the DEF another SHA-256 than the DEF
# has now (scripts/extraction_source.py), since a rebuilt layout does not
# rerun its sign-off. The DEFs are prerequisites, so that a rebuilt layout's
# DEF is copied out before the comparison.
SIGNOFF_PARASITICS = $(CURDIR)/build/signoff/$(1)/parasitics
FLAT_PART_SPEF     = $(call SIGNOFF_PARASITICS,rip_part)/CORNER.spef
FLAT_TOP_SPEF      = $(call SIGNOFF_PARASITICS,rip_top)/CORNER.spef

ifeq ($(FLAT_LEVEL),rip_top)
FLAT_NETLISTS    = $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST)
FLAT_PARASITICS  = - $(FLAT_TOP_SPEF) $(foreach part,0 1 2 3,u_part$(part) $(FLAT_PART_SPEF))
FLAT_SDC         = constraints/rip_top.sdc
FLAT_EXTRACTIONS = signoff/rip_top.toml=signoff-top signoff/rip_part.toml=signoff-part
FLAT_DEFS        = $(TOP_WORK)/rip_top_final.def $(PART_FINAL_DEF)
else
FLAT_NETLISTS    = $(CHECK_PART_NETLIST)
FLAT_PARASITICS  = - $(FLAT_PART_SPEF)
FLAT_SDC         = constraints/rip_part.sdc
FLAT_EXTRACTIONS = signoff/rip_part.toml=signoff-part
FLAT_DEFS        = $(PART_FINAL_DEF)
endif

check-flat-timing: $(FLAT_NETLISTS) $(FLAT_DEFS) $(FLAT_SDC) scripts/extraction_source.py
	@mkdir -p $(FLAT_DIR)
	python3 scripts/extraction_source.py --corners $$(echo $(FLAT_CORNERS) | tr " " ,) $(TOP_SIGNOFF_VARS) $(FLAT_EXTRACTIONS)
	status=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        log=$(FLAT_DIR)/$(FLAT_LEVEL)_$${mode}_$$corner.log; \
	        FLAT_WORK=$(FLAT_DIR) FLAT_CORNER=$$corner SIGNOFF_MODE=$$mode FLAT_TOP=$(FLAT_LEVEL) \
	            FLAT_NETLISTS='$(FLAT_NETLISTS)' FLAT_PARASITICS='$(FLAT_PARASITICS)' FLAT_SDC=$(FLAT_SDC) \
	            FLAT_TIMER_SETUP=$(TIMER_SETUP) FLAT_THROUGH='$(FLAT_THROUGH)' $(ROUTER) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	        grep -E '^(FIGURE|flat_timing|flat_through)' $$log || { tail -n 20 $$log; status=1; }; \
	    done; \
	done; \
	exit $$status

# ------------------------------------------------------------------ clock tree of the top
# Latency of each part of the top's clock, global skew and the OCV cost of
# the uncommon branches, over both levels flat at SS and FF. The report fails
# when the parasitics belong to another layout than the netlists.
CLOCK_DIR        ?= $(CHECKS)/clock
CLOCK_NETLISTS   ?= $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST)
CLOCK_PARASITICS ?= - $(CHECK_TOP_SPEF) $(foreach part,0 1 2 3,u_part$(part) $(CHECK_PART_SPEF))
CLOCK_SDC        ?= constraints/rip_top.sdc

report-clock-top: $(CLOCK_NETLISTS)
	@mkdir -p $(CLOCK_DIR)
	status=0; \
	for corner in SS FF; do \
	    log=$(CLOCK_DIR)/rip_top_$$corner.log; \
	    FLAT_WORK=$(CLOCK_DIR) FLAT_CORNER=$$corner FLAT_NETLISTS='$(CLOCK_NETLISTS)' \
	        FLAT_PARASITICS='$(CLOCK_PARASITICS)' \
	        FLAT_SDC=$(CLOCK_SDC) $(ROUTER) scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(clock_tree|segment|pin to|trunk|spine|u_part|u_knot|scan_lockup|centre|FIGURE)' $$log || { tail -n 20 $$log; status=1; }; \
	done; \
	exit $$status

# ------------------------------------------------------------------ utilization
CHECK_PART_FLOORPLAN_DEF = $(CHECKS)/rip_part_floorplan.def
CHECK_CELL_LEFS          = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(CHECK_PART_FLOORPLAN_DEF): $(PART_RESULTS)/2_floorplan.odb
	@mkdir -p $(@D)
	ODB_FILE=$< DEF_FILE=$@ $(ROUTER) $(FLOW_HOME)/scripts/write_def.tcl > $(@:.def=.log) 2>&1
	@test -s $@

check-util-part: $(CHECK_PART_FLOORPLAN_DEF) $(PART_FIFO_LEF)
	python3 scripts/utilization.py $(CHECK_PART_FLOORPLAN_DEF) $(CHECK_CELL_LEFS) \
	    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(PART_FIFO_LEF)

# ------------------------------------------------------------------ IR drop of the top
# The sign-off command measures the partition's drop. At the top it stops on
# the register file's power, which lies inside the partitions, so this
# check stands in: the top's own grid, with each partition drawing its own
# sign-off run's workload power and the top's cells the workload's activity.
CHECK_ACTIVITY      = $(CHECKS)/ir_top/workload.saif
TOP_IR_DIR         ?= $(CHECKS)/ir_top
TOP_IR_ACTIVITY    ?= $(CHECK_ACTIVITY)
TOP_IR_DB          ?= $(CHECK_TOP_RESULTS)/6_final.odb
TOP_IR_SPEF        ?= $(CHECK_TOP_RESULTS)/6_final.spef
TOP_IR_SDC         ?= constraints/rip_top.sdc
TOP_IR_SCOPE       ?= $(BENCH_TOP)/dut
TOP_IR_PART_LIB    ?= $(PART_BUILD)/rip_part_typical.lib
CHECK_PART_REPORT  ?= build/signoff/rip_part/report.json

$(CHECK_ACTIVITY): $(TOP_RTL) $(MODELS) $(BENCH_FILES)
	@mkdir -p $(@D)
	$(call SIMULATE_ACTIVITY,$@,$(BENCH_TOP).dut) $(BENCH_TOP) $(TOP_RTL) $(MODELS) $(BENCH_FILES) \
	    +test=workload +seed=1 +period_ns=$(BENCH_PERIOD) > $(@D)/workload.log 2>&1
	test "$$(tail -n 1 $(@D)/workload.log)" = "BENCH PASS"

# The last log is removed first, so that a run stopped before the router
# leaves no figures of an earlier run to be read.
check-ir-top: $(TOP_IR_ACTIVITY) $(TOP_IR_DB) $(TOP_IR_PART_LIB)
	@mkdir -p $(TOP_IR_DIR)
	rm -f $(TOP_IR_DIR)/ir.log
	@test -f $(CHECK_PART_REPORT) || { echo "$(CHECK_PART_REPORT) is missing, so the partition's power is unknown and its sign-off run must come first"; exit 1; }
	part_power=$$(python3 -c 'import json; print(json.load(open("$(CHECK_PART_REPORT)"))["figures"]["power_mw"])') || exit 1; \
	IR_SAIF=$(TOP_IR_ACTIVITY) IR_SAIF_SCOPE=$(TOP_IR_SCOPE) IR_PART_POWER_MW=$$part_power \
	    IR_PART_LIB=$(TOP_IR_PART_LIB) IR_DB=$(TOP_IR_DB) \
	    IR_SPEF=$(TOP_IR_SPEF) IR_SDC=$(TOP_IR_SDC) IR_WORK=$(TOP_IR_DIR) \
	    $(ROUTER) scripts/top_ir.tcl > $(TOP_IR_DIR)/ir.log 2>&1; \
	status=$$?; grep -E '^(FIGURE|top_ir)' $(TOP_IR_DIR)/ir.log || tail -n 20 $(TOP_IR_DIR)/ir.log; exit $$status
