# ------------------------------------------------------------------------------
# checks.mk   Clock report and top IR drop of the ECO revisions
# ------------------------------------------------------------------------------

.PHONY: report-clock-top-eco-a report-clock-top-eco-b check-ir-top-eco-a check-ir-top-eco-b

# ------------------------------------------------------------------ inputs
# ECO a is the base top with four ECO-a partitions, ECO b the ECO-b top with
# four base partitions and its patched constraints.
ECO_A_PART_SPEF   = $(ECO_A_RESULTS)/6_final.spef
ECO_A_PART_LIB    = $(ECO_A_BUILD)/rip_part_typical.lib
ECO_A_PART_REPORT = build/signoff/rip_part-eco_a/report.json
ECO_B_TOP_DB      = $(ECO_B_RESULTS)/6_final.odb
ECO_B_TOP_SPEF    = $(ECO_B_RESULTS)/6_final.spef
ECO_B_ACTIVITY    = $(CHECKS)/ir_top_eco_b/workload.saif

# ------------------------------------------------------------------ clock tree
report-clock-top-eco-a: $(CHECK_TOP_NETLIST) $(ECO_A_NETLIST_FINAL)
	$(MAKE) --no-print-directory report-clock-top CLOCK_DIR=$(CHECKS)/clock_eco_a \
	    CLOCK_NETLISTS='$(CHECK_TOP_NETLIST) $(ECO_A_NETLIST_FINAL)' \
	    CLOCK_PARASITICS='- $(CHECK_TOP_SPEF) $(foreach part,0 1 2 3,u_part$(part) $(ECO_A_PART_SPEF))' \
	    CLOCK_SDC=constraints/rip_top.sdc

report-clock-top-eco-b: $(ECO_B_NETLIST_FINAL) $(CHECK_PART_NETLIST) $(ECO_B_SDC)
	$(MAKE) --no-print-directory report-clock-top CLOCK_DIR=$(CHECKS)/clock_eco_b \
	    CLOCK_NETLISTS='$(ECO_B_NETLIST_FINAL) $(CHECK_PART_NETLIST)' \
	    CLOCK_PARASITICS='- $(ECO_B_TOP_SPEF) $(foreach part,0 1 2 3,u_part$(part) $(CHECK_PART_SPEF))' \
	    CLOCK_SDC=$(ECO_B_SDC)

# ------------------------------------------------------------------ workload activity of ECO b
# As the base's workload run, but on the patched copy, from inside it and with
# its own file list and clock period, as bench-eco-b runs the testbench.
$(ECO_B_ACTIVITY): $(ECO_B_SRC)/.patched
	@mkdir -p $(@D)
	cd $(ECO_B_SRC) && \
	period=$$(python3 -c 'import json; print(json.load(open("designs/rip_top.json"))["clocks"][0]["period_ns"])') && \
	sources="$$(python3 -c 'import glob, json; d = json.load(open("designs/rip_top.json")); \
	    print(" ".join(d["files"] + sorted(glob.glob("rtl/models/*.v")) + d["bench"]["files"]))')" && \
	$(call SIMULATE_ACTIVITY,$@,$(BENCH_TOP).dut) $(BENCH_TOP) $$sources \
	    +test=workload +seed=1 +period_ns=$$period > $(@D)/workload.log 2>&1
	test "$$(tail -n 1 $(@D)/workload.log)" = "BENCH PASS"

# ------------------------------------------------------------------ IR drop of the top
# The top's activity in ECO a is the base's, since its top RTL is unchanged.
check-ir-top-eco-a: $(CHECK_ACTIVITY) $(CHECK_TOP_RESULTS)/6_final.gds $(ECO_A_PART_LIB)
	@mkdir -p $(CHECKS)/ir_top_eco_a
	$(MAKE) --no-print-directory check-ir-top TOP_IR_DIR=$(CHECKS)/ir_top_eco_a \
	    TOP_IR_ACTIVITY=$(CHECK_ACTIVITY) TOP_IR_DB=$(CHECK_TOP_RESULTS)/6_final.odb \
	    TOP_IR_SPEF=$(CHECK_TOP_SPEF) TOP_IR_SDC=constraints/rip_top.sdc \
	    TOP_IR_PART_LIB=$(ECO_A_PART_LIB) CHECK_PART_REPORT=$(ECO_A_PART_REPORT)

check-ir-top-eco-b: $(ECO_B_ACTIVITY) $(ECO_B_RESULTS)/6_final.gds $(PART_BUILD)/rip_part_typical.lib $(ECO_B_SDC)
	@mkdir -p $(CHECKS)/ir_top_eco_b
	$(MAKE) --no-print-directory check-ir-top TOP_IR_DIR=$(CHECKS)/ir_top_eco_b \
	    TOP_IR_ACTIVITY=$(ECO_B_ACTIVITY) TOP_IR_DB=$(ECO_B_TOP_DB) \
	    TOP_IR_SPEF=$(ECO_B_TOP_SPEF) TOP_IR_SDC=$(ECO_B_SDC) \
	    TOP_IR_PART_LIB=$(PART_BUILD)/rip_part_typical.lib CHECK_PART_REPORT=build/signoff/rip_part/report.json

# ------------------------------------------------------------------ ECO c combinations
# ECO c's drop term, in each of the four partitions
ECO_C_THROUGH = $(foreach part,0 1 2 3,u_part$(part)/spare_image_8/Y)

# The base top with four ECO-c partitions, the base top with four ECO-a-and-c
# partitions, and the ECO-b top with four ECO-c partitions and its patched
# constraints.
.PHONY: check-flat-timing-eco-c check-flat-timing-eco-ac check-flat-timing-eco-bc \
        report-clock-top-eco-c report-clock-top-eco-ac report-clock-top-eco-bc \
        check-ir-top-eco-c check-ir-top-eco-ac check-ir-top-eco-bc

check-flat-timing-eco-c: $(CHECK_TOP_NETLIST) $(ECO_c_NETLIST_FINAL) $(TOP_WORK)/rip_top_final.def $(ECO_c_DEF)
	$(MAKE) --no-print-directory check-flat-timing FLAT_LEVEL=rip_top FLAT_DIR=$(CHECKS)/flat_eco_c \
	    FLAT_EXTRACTIONS='signoff/rip_top_eco_c.toml=signoff-eco-c-top signoff/rip_part_eco_c.toml=signoff-eco-c' \
	    FLAT_THROUGH='$(ECO_C_THROUGH)' \
	    FLAT_NETLISTS='$(CHECK_TOP_NETLIST) $(ECO_c_NETLIST_FINAL)' \
	    FLAT_PARASITICS='- $(call SIGNOFF_PARASITICS,rip_top-eco_c)/CORNER.spef $(foreach part,0 1 2 3,u_part$(part) $(call SIGNOFF_PARASITICS,rip_part-eco_c)/CORNER.spef)' \
	    FLAT_SDC=constraints/rip_top.sdc

check-flat-timing-eco-ac: $(CHECK_TOP_NETLIST) $(ECO_ac_NETLIST_FINAL) $(TOP_WORK)/rip_top_final.def $(ECO_ac_DEF)
	$(MAKE) --no-print-directory check-flat-timing FLAT_LEVEL=rip_top FLAT_DIR=$(CHECKS)/flat_eco_ac \
	    FLAT_EXTRACTIONS='signoff/rip_top_eco_ac.toml=signoff-eco-ac-top signoff/rip_part_eco_ac.toml=signoff-eco-ac' \
	    FLAT_THROUGH='$(ECO_C_THROUGH)' \
	    FLAT_NETLISTS='$(CHECK_TOP_NETLIST) $(ECO_ac_NETLIST_FINAL)' \
	    FLAT_PARASITICS='- $(call SIGNOFF_PARASITICS,rip_top-eco_ac)/CORNER.spef $(foreach part,0 1 2 3,u_part$(part) $(call SIGNOFF_PARASITICS,rip_part-eco_ac)/CORNER.spef)' \
	    FLAT_SDC=constraints/rip_top.sdc

check-flat-timing-eco-bc: $(ECO_B_NETLIST_FINAL) $(ECO_c_NETLIST_FINAL) $(ECO_B_SDC) $(ECO_B_DEF) $(ECO_c_DEF)
	$(MAKE) --no-print-directory check-flat-timing FLAT_LEVEL=rip_top FLAT_DIR=$(CHECKS)/flat_eco_bc \
	    FLAT_EXTRACTIONS='signoff/rip_top_eco_bc.toml=signoff-eco-bc-top signoff/rip_part_eco_c.toml=signoff-eco-c' \
	    FLAT_THROUGH='$(ECO_C_THROUGH)' \
	    FLAT_NETLISTS='$(ECO_B_NETLIST_FINAL) $(ECO_c_NETLIST_FINAL)' \
	    FLAT_PARASITICS='- $(call SIGNOFF_PARASITICS,rip_top-eco_bc)/CORNER.spef $(foreach part,0 1 2 3,u_part$(part) $(call SIGNOFF_PARASITICS,rip_part-eco_c)/CORNER.spef)' \
	    FLAT_SDC=$(ECO_B_SDC)

report-clock-top-eco-c: $(CHECK_TOP_NETLIST) $(ECO_c_NETLIST_FINAL)
	$(MAKE) --no-print-directory report-clock-top CLOCK_DIR=$(CHECKS)/clock_eco_c \
	    CLOCK_NETLISTS='$(CHECK_TOP_NETLIST) $(ECO_c_NETLIST_FINAL)' \
	    CLOCK_PARASITICS='- $(CHECK_TOP_SPEF) $(foreach part,0 1 2 3,u_part$(part) $(ECO_c_RESULTS)/6_final.spef)' \
	    CLOCK_SDC=constraints/rip_top.sdc

report-clock-top-eco-ac: $(CHECK_TOP_NETLIST) $(ECO_ac_NETLIST_FINAL)
	$(MAKE) --no-print-directory report-clock-top CLOCK_DIR=$(CHECKS)/clock_eco_ac \
	    CLOCK_NETLISTS='$(CHECK_TOP_NETLIST) $(ECO_ac_NETLIST_FINAL)' \
	    CLOCK_PARASITICS='- $(CHECK_TOP_SPEF) $(foreach part,0 1 2 3,u_part$(part) $(ECO_ac_RESULTS)/6_final.spef)' \
	    CLOCK_SDC=constraints/rip_top.sdc

report-clock-top-eco-bc: $(ECO_B_NETLIST_FINAL) $(ECO_c_NETLIST_FINAL) $(ECO_B_SDC)
	$(MAKE) --no-print-directory report-clock-top CLOCK_DIR=$(CHECKS)/clock_eco_bc \
	    CLOCK_NETLISTS='$(ECO_B_NETLIST_FINAL) $(ECO_c_NETLIST_FINAL)' \
	    CLOCK_PARASITICS='- $(ECO_B_TOP_SPEF) $(foreach part,0 1 2 3,u_part$(part) $(ECO_c_RESULTS)/6_final.spef)' \
	    CLOCK_SDC=$(ECO_B_SDC)

# The top's activity is that of its own revision, since ECO c changes only
# which points the partitions keep.
check-ir-top-eco-c: $(CHECK_ACTIVITY) $(CHECK_TOP_RESULTS)/6_final.gds $(ECO_c_BUILD)/rip_part_typical.lib
	$(MAKE) --no-print-directory check-ir-top TOP_IR_DIR=$(CHECKS)/ir_top_eco_c \
	    TOP_IR_ACTIVITY=$(CHECK_ACTIVITY) TOP_IR_DB=$(CHECK_TOP_RESULTS)/6_final.odb \
	    TOP_IR_SPEF=$(CHECK_TOP_SPEF) TOP_IR_SDC=constraints/rip_top.sdc \
	    TOP_IR_PART_LIB=$(ECO_c_BUILD)/rip_part_typical.lib CHECK_PART_REPORT=build/signoff/rip_part-eco_c/report.json

check-ir-top-eco-ac: $(CHECK_ACTIVITY) $(CHECK_TOP_RESULTS)/6_final.gds $(ECO_ac_BUILD)/rip_part_typical.lib
	$(MAKE) --no-print-directory check-ir-top TOP_IR_DIR=$(CHECKS)/ir_top_eco_ac \
	    TOP_IR_ACTIVITY=$(CHECK_ACTIVITY) TOP_IR_DB=$(CHECK_TOP_RESULTS)/6_final.odb \
	    TOP_IR_SPEF=$(CHECK_TOP_SPEF) TOP_IR_SDC=constraints/rip_top.sdc \
	    TOP_IR_PART_LIB=$(ECO_ac_BUILD)/rip_part_typical.lib CHECK_PART_REPORT=build/signoff/rip_part-eco_ac/report.json

check-ir-top-eco-bc: $(ECO_B_ACTIVITY) $(ECO_B_RESULTS)/6_final.gds $(ECO_c_BUILD)/rip_part_typical.lib $(ECO_B_SDC)
	$(MAKE) --no-print-directory check-ir-top TOP_IR_DIR=$(CHECKS)/ir_top_eco_bc \
	    TOP_IR_ACTIVITY=$(ECO_B_ACTIVITY) TOP_IR_DB=$(ECO_B_TOP_DB) \
	    TOP_IR_SPEF=$(ECO_B_TOP_SPEF) TOP_IR_SDC=$(ECO_B_SDC) \
	    TOP_IR_PART_LIB=$(ECO_c_BUILD)/rip_part_typical.lib CHECK_PART_REPORT=build/signoff/rip_part-eco_c/report.json

# ------------------------------------------------------------------ ECO c: pictures
# The changed shapes of M1 to M4 and V1 to V3 against the start's stream, over
# the window that holds every changed net (flow/eco_masks_image.py).
ECO_C_IMAGE_WINDOW = 46,52,106,97

.PHONY: image-eco-c image-eco-ac

image-eco-c: $(ECO_c_BUILD)/rip_part_eco_c.png
image-eco-ac: $(ECO_ac_BUILD)/rip_part_eco_ac.png

$(ECO_c_BUILD)/rip_part_eco_c.png: $(PART_GDS) $(ECO_c_GDS) flow/eco_masks_image.py
	$(PYTHON_EXE) flow/eco_masks_image.py $(PART_GDS) $(ECO_c_GDS) $(ECO_C_IMAGE_WINDOW) $@

$(ECO_ac_BUILD)/rip_part_eco_ac.png: $(ECO_A_GDS) $(ECO_ac_GDS) flow/eco_masks_image.py
	$(PYTHON_EXE) flow/eco_masks_image.py $(ECO_A_GDS) $(ECO_ac_GDS) $(ECO_C_IMAGE_WINDOW) $@
