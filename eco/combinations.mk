# ------------------------------------------------------------------------------
# combinations.mk   ECO b's top with the ECO-a partitions
# ------------------------------------------------------------------------------

# Combination ab is the ECO-b top with four ECO-a partitions, and abc the
# ECO-b top with four ECO-a-and-c partitions. As for bc, the top's database is
# ECO b's, the stream merges the other partition, and sign-off times the top
# with that partition's views.
ECO_a_BUILD = $(ECO_A_BUILD)
ECO_a_GDS   = $(ECO_A_GDS)

$(eval $(call metal_top,ab,a,$(ECO_B_RESULTS),$(ECO_B_NETLIST),$(CURDIR)/$(ECO_B_SDC)))
$(eval $(call metal_top,abc,ac,$(ECO_B_RESULTS),$(ECO_B_NETLIST),$(CURDIR)/$(ECO_B_SDC)))

# ------------------------------------------------------------------ sign-off
.PHONY: signoff-eco-ab-top signoff-eco-abc-top

signoff-eco-ab-top: route-eco-b route-eco-ab-top views-eco-a design-eco-ab $(ECO_B_NETLIST_FINAL)
	signoff run signoff/rip_top_eco_ab.toml $(SIGNOFF_FLAGS)

signoff-eco-abc-top: route-eco-b route-eco-abc-top views-eco-ac design-eco-abc $(ECO_B_NETLIST_FINAL)
	signoff run signoff/rip_top_eco_abc.toml $(SIGNOFF_FLAGS)

# ------------------------------------------------------------------ flat timing
# The worst paths through each revision's new cells are reported apart: ECO
# a's cone copy (eco_a_*) in every partition, ECO b's patch (eco_b_*) at the
# top and ECO c's drop term.
ECO_A_THROUGH = $(foreach part,0 1 2 3,u_part$(part)/eco_a_*/*)
ECO_B_THROUGH = eco_b_*/*

.PHONY: check-flat-timing-eco-ab check-flat-timing-eco-abc \
        report-clock-top-eco-ab report-clock-top-eco-abc \
        check-ir-top-eco-ab check-ir-top-eco-abc

check-flat-timing-eco-ab: $(ECO_B_NETLIST_FINAL) $(ECO_A_NETLIST_FINAL) $(ECO_B_SDC) $(ECO_B_DEF) $(ECO_A_DEF)
	$(MAKE) --no-print-directory check-flat-timing FLAT_LEVEL=rip_top FLAT_DIR=$(CHECKS)/flat_eco_ab \
	    FLAT_EXTRACTIONS='signoff/rip_top_eco_ab.toml=signoff-eco-ab-top signoff/rip_part_eco_a.toml=signoff-eco-a' \
	    FLAT_THROUGH='eco_a=$(ECO_A_THROUGH); eco_b=$(ECO_B_THROUGH)' \
	    FLAT_NETLISTS='$(ECO_B_NETLIST_FINAL) $(ECO_A_NETLIST_FINAL)' \
	    FLAT_PARASITICS='- $(call SIGNOFF_PARASITICS,rip_top-eco_ab)/CORNER.spef $(foreach part,0 1 2 3,u_part$(part) $(call SIGNOFF_PARASITICS,rip_part-eco_a)/CORNER.spef)' \
	    FLAT_SDC=$(ECO_B_SDC)

check-flat-timing-eco-abc: $(ECO_B_NETLIST_FINAL) $(ECO_ac_NETLIST_FINAL) $(ECO_B_SDC) $(ECO_B_DEF) $(ECO_ac_DEF)
	$(MAKE) --no-print-directory check-flat-timing FLAT_LEVEL=rip_top FLAT_DIR=$(CHECKS)/flat_eco_abc \
	    FLAT_EXTRACTIONS='signoff/rip_top_eco_abc.toml=signoff-eco-abc-top signoff/rip_part_eco_ac.toml=signoff-eco-ac' \
	    FLAT_THROUGH='eco_a=$(ECO_A_THROUGH); eco_b=$(ECO_B_THROUGH); eco_c=$(ECO_C_THROUGH)' \
	    FLAT_NETLISTS='$(ECO_B_NETLIST_FINAL) $(ECO_ac_NETLIST_FINAL)' \
	    FLAT_PARASITICS='- $(call SIGNOFF_PARASITICS,rip_top-eco_abc)/CORNER.spef $(foreach part,0 1 2 3,u_part$(part) $(call SIGNOFF_PARASITICS,rip_part-eco_ac)/CORNER.spef)' \
	    FLAT_SDC=$(ECO_B_SDC)

# ------------------------------------------------------------------ clock tree
report-clock-top-eco-ab: $(ECO_B_NETLIST_FINAL) $(ECO_A_NETLIST_FINAL) $(ECO_B_SDC)
	$(MAKE) --no-print-directory report-clock-top CLOCK_DIR=$(CHECKS)/clock_eco_ab \
	    CLOCK_NETLISTS='$(ECO_B_NETLIST_FINAL) $(ECO_A_NETLIST_FINAL)' \
	    CLOCK_PARASITICS='- $(ECO_B_TOP_SPEF) $(foreach part,0 1 2 3,u_part$(part) $(ECO_A_PART_SPEF))' \
	    CLOCK_SDC=$(ECO_B_SDC)

report-clock-top-eco-abc: $(ECO_B_NETLIST_FINAL) $(ECO_ac_NETLIST_FINAL) $(ECO_B_SDC)
	$(MAKE) --no-print-directory report-clock-top CLOCK_DIR=$(CHECKS)/clock_eco_abc \
	    CLOCK_NETLISTS='$(ECO_B_NETLIST_FINAL) $(ECO_ac_NETLIST_FINAL)' \
	    CLOCK_PARASITICS='- $(ECO_B_TOP_SPEF) $(foreach part,0 1 2 3,u_part$(part) $(ECO_ac_RESULTS)/6_final.spef)' \
	    CLOCK_SDC=$(ECO_B_SDC)

# ------------------------------------------------------------------ IR drop of the top
# The top's activity is ECO b's, since ECO a and ECO c change only which
# points the partitions keep.
check-ir-top-eco-ab: $(ECO_B_ACTIVITY) $(ECO_B_RESULTS)/6_final.gds $(ECO_A_PART_LIB) $(ECO_B_SDC)
	$(MAKE) --no-print-directory check-ir-top TOP_IR_DIR=$(CHECKS)/ir_top_eco_ab \
	    TOP_IR_ACTIVITY=$(ECO_B_ACTIVITY) TOP_IR_DB=$(ECO_B_TOP_DB) \
	    TOP_IR_SPEF=$(ECO_B_TOP_SPEF) TOP_IR_SDC=$(ECO_B_SDC) \
	    TOP_IR_PART_LIB=$(ECO_A_PART_LIB) CHECK_PART_REPORT=$(ECO_A_PART_REPORT)

check-ir-top-eco-abc: $(ECO_B_ACTIVITY) $(ECO_B_RESULTS)/6_final.gds $(ECO_ac_BUILD)/rip_part_typical.lib $(ECO_B_SDC)
	$(MAKE) --no-print-directory check-ir-top TOP_IR_DIR=$(CHECKS)/ir_top_eco_abc \
	    TOP_IR_ACTIVITY=$(ECO_B_ACTIVITY) TOP_IR_DB=$(ECO_B_TOP_DB) \
	    TOP_IR_SPEF=$(ECO_B_TOP_SPEF) TOP_IR_SDC=$(ECO_B_SDC) \
	    TOP_IR_PART_LIB=$(ECO_ac_BUILD)/rip_part_typical.lib CHECK_PART_REPORT=build/signoff/rip_part-eco_ac/report.json

# ------------------------------------------------------------------ hand-off
# The partition of each combination is handed off as in its own revision, and
# the top as ECO b's, with the stream and timing views of the combination.
ECO_ab_TOP_VIEWS    = $(ECO_ab_TOP_WORK)/rip_top.lef $(foreach corner,slow fast typical,$(ECO_ab_TOP_WORK)/rip_top_$(corner).lib)
ECO_abc_TOP_VIEWS   = $(ECO_abc_TOP_WORK)/rip_top.lef $(foreach corner,slow fast typical,$(ECO_abc_TOP_WORK)/rip_top_$(corner).lib)
HANDOFF_ECO_AB_TOP  = $(ECO_ab_TOP_GDS) $(ECO_ab_TOP_VIEWS) $(ECO_B_NETLIST_FINAL) $(ECO_B_RESULTS)/6_final.spef $(ECO_B_SDC_OUT) $(ECO_B_PINS)
HANDOFF_ECO_ABC_TOP = $(ECO_abc_TOP_GDS) $(ECO_abc_TOP_VIEWS) $(ECO_B_NETLIST_FINAL) $(ECO_B_RESULTS)/6_final.spef $(ECO_B_SDC_OUT) $(ECO_B_PINS)

.PHONY: handoff-eco-ab handoff-eco-abc

$(ECO_ab_TOP_WORK)/rip_top_%.lib: $(ECO_B_RESULTS)/6_final.gds $(ECO_A_VIEWS) flow/block_views.tcl $(ECO_B_SDC)
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DIR=$(ECO_ab_TOP_WORK) VIEW_DESIGN=rip_top VIEW_DB=$(ECO_B_RESULTS)/6_final.odb \
	    VIEW_SPEF=$(ECO_B_RESULTS)/6_final.spef VIEW_SDC=$(ECO_B_SDC) \
	    VIEW_MACRO_LIBS=$(ECO_A_BUILD)/rip_part_CORNER.lib \
	    $(ROUTER) flow/block_views.tcl > $(ECO_ab_TOP_WORK)/views_$*.log 2>&1
	@test -s $@

$(ECO_ab_TOP_WORK)/rip_top.lef: $(ECO_ab_TOP_WORK)/rip_top_slow.lib
	@test -s $@

$(ECO_abc_TOP_WORK)/rip_top_%.lib: $(ECO_B_RESULTS)/6_final.gds $(ECO_ac_VIEWS) flow/block_views.tcl $(ECO_B_SDC)
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DIR=$(ECO_abc_TOP_WORK) VIEW_DESIGN=rip_top VIEW_DB=$(ECO_B_RESULTS)/6_final.odb \
	    VIEW_SPEF=$(ECO_B_RESULTS)/6_final.spef VIEW_SDC=$(ECO_B_SDC) \
	    VIEW_MACRO_LIBS=$(ECO_ac_BUILD)/rip_part_CORNER.lib \
	    $(ROUTER) flow/block_views.tcl > $(ECO_abc_TOP_WORK)/views_$*.log 2>&1
	@test -s $@

$(ECO_abc_TOP_WORK)/rip_top.lef: $(ECO_abc_TOP_WORK)/rip_top_slow.lib
	@test -s $@

handoff-eco-ab: $(HANDOFF_ECO_A_PART) $(HANDOFF_ECO_AB_TOP)
	$(call handoff_copy,$(HANDOFF)/eco_ab,rip_part,$(HANDOFF_ECO_A_PART))
	$(call handoff_copy,$(HANDOFF)/eco_ab,rip_top,$(HANDOFF_ECO_AB_TOP))

handoff-eco-abc: $(HANDOFF_ECO_AC_PART) $(HANDOFF_ECO_ABC_TOP)
	$(call handoff_copy,$(HANDOFF)/eco_abc,rip_part,$(HANDOFF_ECO_AC_PART))
	$(call handoff_copy,$(HANDOFF)/eco_abc,rip_top,$(HANDOFF_ECO_ABC_TOP))
