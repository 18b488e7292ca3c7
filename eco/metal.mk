# ------------------------------------------------------------------------------
# metal.mk   ECO c, the metal-only change of both partitions
# ------------------------------------------------------------------------------

# ECO c rewires the spare cells of the partition's image group in the masks
# up to M4 (eco/c/patch.txt). It is made on the base partition (revision c)
# and on the ECO-a partition (revision ac), each from its own routed database.
# The tops are made as the ECO-a top is: the top's database stays, the stream
# merges the changed partition and its sign-off reads that partition's views.
ECO_METAL_PATCH   = eco/c/patch.txt
ECO_METAL_LAYERS  = M2-M4
ECO_METAL_KEPT    = M1,M2,M3,M4
ECO_METAL_TIME_LIMIT = 600
ECO_METAL_CALLS   = 4
ECO_SPARE_GROUP   = spare_image_*
ECO_SPARE_TIE     = spare_image_tie_lo
ECO_TECH_LEF      = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ECO_METAL_SCRIPTS = flow/eco_spares.tcl flow/eco_metal.py flow/eco_metal_route.tcl flow/eco_metal_db.tcl

# On the ECO-a partition, ECO a's wires cover the spare group, and with every
# other wire held the changed nets do not route (layouts ec2 to ec7 in the run
# table). That revision releases the held nets whose wires cross the group's
# outline and lie wholly in M1 to M4: they are routed again with the changed
# nets in M2 to M4. Cells and the layers above M4 stay. A margin of 0.5 um
# round the outline released 70 nets, ECO a's merge path among them, and cost
# that path 14 ps (layout ec8); the outline alone releases 37 (layout ec9).
ECO_c_RELEASE  =
ECO_ac_RELEASE = --release-group 'spare_image_[0-9]*' --release-margin 0 \
                 --cell-lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef

# ------------------------------------------------------------------ partition of one revision
# $(1) revision, $(2) start results folder, $(3) start DEF, $(4) start GDS
define metal_partition
ECO_$(1)_BUILD   = $(CURDIR)/build/eco_$(1)
ECO_$(1)_SRC     = build/eco_$(1)/src
ECO_$(1)_RTL     = $$(addprefix $$(ECO_$(1)_SRC)/,$$(PART_RTL))
ECO_$(1)_SDC     = $$(ECO_$(1)_SRC)/constraints/rip_part.sdc
ECO_$(1)_NETLIST = $$(ECO_$(1)_BUILD)/synth/rip_part.v
ECO_$(1)_WORK    = $$(ECO_$(1)_BUILD)/metal
ECO_$(1)_RESULTS = $$(ECO_$(1)_BUILD)/results/asap7/rip_part/eco_$(1)
ECO_$(1)_FLOW    = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$$(CURDIR)/flow/rip_part.mk WORK_HOME=$$(ECO_$(1)_BUILD) FLOW_VARIANT=eco_$(1) \
                   PART_BUILD=$$(PART_BUILD) NUM_CORES=$$(ECO_THREADS) \
                   SYNTH_NETLIST_FILES=$$(ECO_$(1)_NETLIST) $$(FLOW_TOOLS)
ECO_$(1)_DEF     = $$(ECO_$(1)_BUILD)/rip_part_final.def
ECO_$(1)_GDS     = $$(ECO_$(1)_BUILD)/rip_part.gds
ECO_$(1)_VIEWS   = $$(ECO_$(1)_BUILD)/rip_part.lef $$(foreach corner,$$(PART_CORNERS),$$(ECO_$(1)_BUILD)/rip_part_$$(corner).lib)
ECO_$(1)_NETLIST_FINAL = $$(ECO_$(1)_BUILD)/rip_part_final.v

.PHONY: synth-eco-$(1) route-eco-$(1) views-eco-$(1) netlist-eco-$(1) masks-eco-$(1)

# the patched RTL, synthesized for the sign-off's equivalence check and as
# the proof's hints; the layout does not read it
synth-eco-$(1): $$(ECO_$(1)_NETLIST)

$$(ECO_$(1)_RTL) $$(ECO_$(1)_SDC): $$(ECO_$(1)_SRC)/.patched ;

$$(ECO_$(1)_NETLIST): $$(STAMPS)/eco-$(1)-synth.sha
	@mkdir -p $$(@D)
	$$(SYNTHESIZE) rip_part $$(@D) $$(ECO_$(1)_SDC) $$(ECO_THREADS) $$(ECO_$(1)_RTL) > $$(@D)/synth.log 2>&1
	@test -s $$@
$$(eval $$(call stamp,eco-$(1)-synth,$$(ECO_$(1)_RTL) $$(ECO_$(1)_SDC) tools/synth.tcl))

# spare cells rewired in the start database, then written as DEF
$$(ECO_$(1)_WORK)/edited.def: $$(STAMPS)/eco-$(1)-metal.sha
	@mkdir -p $$(@D)
	ECO_BASE_DB=$(2)/6_final.odb ECO_PATCH=$$(ECO_METAL_PATCH) ECO_PREFIX=eco_c \
	    ECO_SPARE_PATTERN='spare_image_[0-9]*' ECO_EDITED_DEF=$$@ \
	    $$(ROUTER) flow/eco_spares.tcl > $$(@D)/spares.log 2>&1 || { tail -n 20 $$(@D)/spares.log; exit 1; }
	grep '^eco_spares' $$(@D)/spares.log
$$(eval $$(call stamp,eco-$(1)-metal,$$(ECO_METAL_PATCH) $(2)/6_final.odb $(3) $$(ECO_METAL_SCRIPTS) eco/metal.mk))

# every other net held as special wires, the changed nets routed in M2 to M4
$$(ECO_$(1)_WORK)/routed.def: $$(ECO_$(1)_WORK)/edited.def
	python3 flow/eco_metal.py scratch --base $(3) --edited $$< --tech-lef $$(ECO_TECH_LEF) \
	    --layers $$(ECO_METAL_KEPT) --out $$(@D)/scratch.def --changes $$(@D)/changes.txt $$(ECO_$(1)_RELEASE)
	rm -f $$@
	ECO_SCRATCH_DEF=$$(@D)/scratch.def ECO_METAL_LAYERS=$$(ECO_METAL_LAYERS) ECO_METAL_TIME_LIMIT=$$(ECO_METAL_TIME_LIMIT) \
	    ECO_METAL_CALLS=$$(ECO_METAL_CALLS) \
	    ECO_WORK=$$(@D) ECO_ROUTED_DEF=$$@ \
	    $$(ECO_$(1)_FLOW) run RUN_SCRIPT=$$(CURDIR)/flow/eco_metal_route.tcl RUN_LOG_NAME_STEM=6_0_metal_route
	@test -s $$@
	@test ! -s $$(@D)/scratch_drc.rpt || { echo "$$(@D)/scratch_drc.rpt: routing violations left"; rm $$@; exit 1; }

# the new wires spliced into the rewired DEF, checked, and made the database
# from which the flow's final report and stream follow
$$(ECO_$(1)_RESULTS)/6_1_fill.odb: $$(ECO_$(1)_WORK)/routed.def
	python3 flow/eco_metal.py splice --base $(3) --edited $$(ECO_$(1)_WORK)/edited.def \
	    --routed $$< --out $$(ECO_$(1)_WORK)/final.def --changes $$(ECO_$(1)_WORK)/changes.txt
	@mkdir -p $$(@D)
	rm -f $$@
	ECO_FINAL_DEF=$$(ECO_$(1)_WORK)/final.def ECO_FINAL_DB=$$@ ECO_WORK=$$(ECO_$(1)_WORK) \
	    ECO_SPARE_GROUP='$$(ECO_SPARE_GROUP)' ECO_SPARE_TIE=$$(ECO_SPARE_TIE) \
	    $$(ECO_$(1)_FLOW) run RUN_SCRIPT=$$(CURDIR)/flow/eco_metal_db.tcl RUN_LOG_NAME_STEM=6_0_metal_db
	cp $(2)/6_final.sdc $$(@D)/6_1_fill.sdc
	@test -s $$@

$$(ECO_$(1)_RESULTS)/6_final.gds: $$(ECO_$(1)_RESULTS)/6_1_fill.odb flow/part_final_timing.tcl
	cp $$(ECO_$(1)_RESULTS)/6_1_fill.sdc $$(ECO_$(1)_RESULTS)/6_final.sdc
	$$(ECO_$(1)_FLOW) do-6_report do-gds

route-eco-$(1): $$(ECO_$(1)_DEF) $$(ECO_$(1)_GDS)

$$(ECO_$(1)_DEF): $$(ECO_$(1)_RESULTS)/6_final.gds
	cp $$(ECO_$(1)_RESULTS)/6_final.def $$@
	python3 flow/eco_metal.py verify --base $(3) --final $$@ --changes $$(ECO_$(1)_WORK)/changes.txt

$$(ECO_$(1)_GDS): $$(ECO_$(1)_RESULTS)/6_final.gds flow/gds_pins.py
	python3 flow/gds_pins.py $$< $$@

# shapes of each mask against the start's stream
masks-eco-$(1): $$(ECO_$(1)_GDS) flow/gds_masks.py
	$$(PYTHON_EXE) flow/gds_masks.py $(4) $$(ECO_$(1)_GDS) $$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	    > $$(ECO_$(1)_BUILD)/masks.txt
	cat $$(ECO_$(1)_BUILD)/masks.txt

# views and netlist, as the other revisions'
views-eco-$(1): $$(ECO_$(1)_VIEWS)
netlist-eco-$(1): $$(ECO_$(1)_NETLIST_FINAL)

$$(ECO_$(1)_BUILD)/rip_part_%.lib: $$(ECO_$(1)_RESULTS)/6_final.gds flow/block_views.tcl $$(ECO_$(1)_SDC)
	VIEW_CORNER=$$* VIEW_DIR=$$(ECO_$(1)_BUILD) VIEW_DESIGN=rip_part VIEW_DB=$$(ECO_$(1)_RESULTS)/6_final.odb \
	    VIEW_SPEF=$$(ECO_$(1)_RESULTS)/6_final.spef VIEW_SDC=$$(ECO_$(1)_SDC) \
	    $$(ROUTER) flow/block_views.tcl > $$(ECO_$(1)_BUILD)/views_$$*.log 2>&1
	@test -s $$@

$$(ECO_$(1)_BUILD)/rip_part.lef: $$(ECO_$(1)_BUILD)/rip_part_slow.lib
	@test -s $$@

$$(ECO_$(1)_NETLIST_FINAL): $$(ECO_$(1)_RESULTS)/6_final.gds tools/prove_netlist.tcl
	PROVE_DB=$$(ECO_$(1)_RESULTS)/6_final.odb PROVE_NETLIST=$$@ $$(ROUTER) tools/prove_netlist.tcl > $$(@:.v=.log) 2>&1
	@test -s $$@
endef

$(eval $(call metal_partition,c,$(PART_RESULTS),$(PART_FINAL_DEF),$(PART_GDS)))
$(eval $(call metal_partition,ac,$(ECO_A_RESULTS),$(ECO_A_DEF),$(ECO_A_GDS)))

# ------------------------------------------------------------------ tops
# $(1) combination, $(2) partition revision, $(3) top results folder, $(4)
# top netlist, $(5) top constraints
define metal_top
ECO_$(1)_TOP_WORK    = $$(CURDIR)/build/eco_$(1)/top
ECO_$(1)_TOP_RESULTS = $$(ECO_$(1)_TOP_WORK)/results/asap7/rip_top/eco_$(1)
ECO_$(1)_TOP_GDS     = $$(ECO_$(1)_TOP_WORK)/rip_top.gds

.PHONY: route-eco-$(1)-top

route-eco-$(1)-top: $$(ECO_$(1)_TOP_GDS)

$$(ECO_$(1)_TOP_GDS): $(3)/6_final.gds $$(ECO_$(2)_GDS) $$(ECO_$(2)_BUILD)/rip_part.lef
	mkdir -p $$(ECO_$(1)_TOP_RESULTS) $$(ECO_$(1)_TOP_WORK)/logs/asap7/rip_top/eco_$(1)
	cp $(3)/6_final.def $(3)/6_final.odb $(3)/6_final.sdc $$(ECO_$(1)_TOP_RESULTS)/
	$$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile $$(FLOW_TOOLS) DESIGN_CONFIG=$$(TOP_CONFIG) \
	    WORK_HOME=$$(ECO_$(1)_TOP_WORK) FLOW_VARIANT=eco_$(1) NUM_CORES=$$(ECO_THREADS) \
	    TOP_NETLIST=$(4) TOP_SDC=$(5) PART_LEF=$$(ECO_$(2)_BUILD)/rip_part.lef \
	    PART_SLOW_LIB=$$(ECO_$(2)_BUILD)/rip_part_slow.lib PART_FAST_LIB=$$(ECO_$(2)_BUILD)/rip_part_fast.lib \
	    PART_GDS=$$(ECO_$(2)_GDS) PART_LATENCY_DIR=$$(TOP_WORK) do-gds
	cp $$(ECO_$(1)_TOP_RESULTS)/6_final.gds $$@
endef

$(eval $(call metal_top,c,c,$(TOP_RESULTS),$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call metal_top,ac,ac,$(TOP_RESULTS),$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call metal_top,bc,c,$(ECO_B_RESULTS),$(ECO_B_NETLIST),$(CURDIR)/$(ECO_B_SDC)))

# ------------------------------------------------------------------ sign-off
.PHONY: signoff-eco-c signoff-eco-ac signoff-eco-c-top signoff-eco-ac-top signoff-eco-bc-top

signoff-eco-c: route-part route-eco-c views-eco-c synth-eco-c design-eco-c
	signoff run signoff/rip_part_eco_c.toml $(SIGNOFF_FLAGS)

signoff-eco-ac: route-eco-a route-eco-ac views-eco-ac synth-eco-ac design-eco-ac
	signoff run signoff/rip_part_eco_ac.toml $(SIGNOFF_FLAGS)

signoff-eco-c-top: route-top route-eco-c-top views-eco-c design-eco-c $(CHECK_TOP_NETLIST)
	signoff run signoff/rip_top_eco_c.toml $(SIGNOFF_FLAGS)

signoff-eco-ac-top: route-top route-eco-ac-top views-eco-ac design-eco-ac $(CHECK_TOP_NETLIST)
	signoff run signoff/rip_top_eco_ac.toml $(SIGNOFF_FLAGS)

signoff-eco-bc-top: route-eco-b route-eco-bc-top views-eco-c design-eco-bc $(ECO_B_NETLIST_FINAL)
	signoff run signoff/rip_top_eco_bc.toml $(SIGNOFF_FLAGS)

# ------------------------------------------------------------------ hand-off
# As for ECO a: the ECO-c partition with its files, and each top with the
# stream that merges it and timing views that read the partition's views.
ECO_c_SDC_OUT      = $(foreach mode,$(HANDOFF_MODES),$(ECO_c_BUILD)/rip_part_$(mode).sdc)
ECO_c_PINS         = $(ECO_c_BUILD)/rip_part.pins
ECO_c_TOP_VIEWS    = $(ECO_c_TOP_WORK)/rip_top.lef $(foreach corner,slow fast typical,$(ECO_c_TOP_WORK)/rip_top_$(corner).lib)
ECO_bc_TOP_VIEWS   = $(ECO_bc_TOP_WORK)/rip_top.lef $(foreach corner,slow fast typical,$(ECO_bc_TOP_WORK)/rip_top_$(corner).lib)

HANDOFF_ECO_C_PART = $(ECO_c_GDS) $(ECO_c_VIEWS) $(ECO_c_NETLIST_FINAL) $(ECO_c_RESULTS)/6_final.spef $(ECO_c_SDC_OUT) $(ECO_c_PINS)
HANDOFF_ECO_C_TOP  = $(ECO_c_TOP_GDS) $(ECO_c_TOP_VIEWS) $(CHECK_TOP_NETLIST) $(TOP_RESULTS)/6_final.spef $(HANDOFF_TOP_SDC) $(PIN_ORDER_TOP)
HANDOFF_ECO_BC_TOP = $(ECO_bc_TOP_GDS) $(ECO_bc_TOP_VIEWS) $(ECO_B_NETLIST_FINAL) $(ECO_B_RESULTS)/6_final.spef $(ECO_B_SDC_OUT) $(ECO_B_PINS)

# The ECO-a-and-c partition with the base top, as the ECO-c one.
ECO_ac_SDC_OUT     = $(foreach mode,$(HANDOFF_MODES),$(ECO_ac_BUILD)/rip_part_$(mode).sdc)
ECO_ac_PINS        = $(ECO_ac_BUILD)/rip_part.pins
ECO_ac_TOP_VIEWS   = $(ECO_ac_TOP_WORK)/rip_top.lef $(foreach corner,slow fast typical,$(ECO_ac_TOP_WORK)/rip_top_$(corner).lib)
HANDOFF_ECO_AC_PART = $(ECO_ac_GDS) $(ECO_ac_VIEWS) $(ECO_ac_NETLIST_FINAL) $(ECO_ac_RESULTS)/6_final.spef $(ECO_ac_SDC_OUT) $(ECO_ac_PINS)
HANDOFF_ECO_AC_TOP  = $(ECO_ac_TOP_GDS) $(ECO_ac_TOP_VIEWS) $(CHECK_TOP_NETLIST) $(TOP_RESULTS)/6_final.spef $(HANDOFF_TOP_SDC) $(PIN_ORDER_TOP)

.PHONY: handoff-eco-c handoff-eco-ac handoff-eco-bc

$(ECO_c_BUILD)/rip_part_%.sdc: $(ECO_c_RESULTS)/6_final.gds constraints/rip_part.sdc flow/handoff_sdc.tcl
	HANDOFF_MODE=$* HANDOFF_DB=$(ECO_c_RESULTS)/6_final.odb HANDOFF_SPEF=$(ECO_c_RESULTS)/6_final.spef \
	    HANDOFF_SDC_SOURCE=$(ECO_c_SDC) HANDOFF_OUT=$@ \
	    $(ROUTER) flow/handoff_sdc.tcl > $(@:.sdc=_sdc.log) 2>&1
	@test -s $@ && ! grep -q 'signoff' $@

$(ECO_c_PINS): $(ECO_c_DEF) scripts/pin_order.py
	python3 scripts/pin_order.py $< $@

$(ECO_c_TOP_WORK)/rip_top_%.lib: $(TOP_RESULTS)/6_final.gds $(ECO_c_VIEWS) flow/block_views.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DIR=$(ECO_c_TOP_WORK) VIEW_DESIGN=rip_top VIEW_DB=$(TOP_RESULTS)/6_final.odb \
	    VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_SDC=$(TOP_SDC) \
	    VIEW_MACRO_LIBS=$(ECO_c_BUILD)/rip_part_CORNER.lib \
	    $(ROUTER) flow/block_views.tcl > $(ECO_c_TOP_WORK)/views_$*.log 2>&1
	@test -s $@

$(ECO_c_TOP_WORK)/rip_top.lef: $(ECO_c_TOP_WORK)/rip_top_slow.lib
	@test -s $@

$(ECO_ac_BUILD)/rip_part_%.sdc: $(ECO_ac_RESULTS)/6_final.gds constraints/rip_part.sdc flow/handoff_sdc.tcl
	HANDOFF_MODE=$* HANDOFF_DB=$(ECO_ac_RESULTS)/6_final.odb HANDOFF_SPEF=$(ECO_ac_RESULTS)/6_final.spef \
	    HANDOFF_SDC_SOURCE=$(ECO_ac_SDC) HANDOFF_OUT=$@ \
	    $(ROUTER) flow/handoff_sdc.tcl > $(@:.sdc=_sdc.log) 2>&1
	@test -s $@ && ! grep -q 'signoff' $@

$(ECO_ac_PINS): $(ECO_ac_DEF) scripts/pin_order.py
	python3 scripts/pin_order.py $< $@

$(ECO_ac_TOP_WORK)/rip_top_%.lib: $(TOP_RESULTS)/6_final.gds $(ECO_ac_VIEWS) flow/block_views.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DIR=$(ECO_ac_TOP_WORK) VIEW_DESIGN=rip_top VIEW_DB=$(TOP_RESULTS)/6_final.odb \
	    VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_SDC=$(TOP_SDC) \
	    VIEW_MACRO_LIBS=$(ECO_ac_BUILD)/rip_part_CORNER.lib \
	    $(ROUTER) flow/block_views.tcl > $(ECO_ac_TOP_WORK)/views_$*.log 2>&1
	@test -s $@

$(ECO_ac_TOP_WORK)/rip_top.lef: $(ECO_ac_TOP_WORK)/rip_top_slow.lib
	@test -s $@

$(ECO_bc_TOP_WORK)/rip_top_%.lib: $(ECO_B_RESULTS)/6_final.gds $(ECO_c_VIEWS) flow/block_views.tcl $(ECO_B_SDC)
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DIR=$(ECO_bc_TOP_WORK) VIEW_DESIGN=rip_top VIEW_DB=$(ECO_B_RESULTS)/6_final.odb \
	    VIEW_SPEF=$(ECO_B_RESULTS)/6_final.spef VIEW_SDC=$(ECO_B_SDC) \
	    VIEW_MACRO_LIBS=$(ECO_c_BUILD)/rip_part_CORNER.lib \
	    $(ROUTER) flow/block_views.tcl > $(ECO_bc_TOP_WORK)/views_$*.log 2>&1
	@test -s $@

$(ECO_bc_TOP_WORK)/rip_top.lef: $(ECO_bc_TOP_WORK)/rip_top_slow.lib
	@test -s $@

handoff-eco-c: $(HANDOFF_ECO_C_PART) $(HANDOFF_ECO_C_TOP)
	$(call handoff_copy,$(HANDOFF)/eco_c,rip_part,$(HANDOFF_ECO_C_PART))
	$(call handoff_copy,$(HANDOFF)/eco_c,rip_top,$(HANDOFF_ECO_C_TOP))

handoff-eco-ac: $(HANDOFF_ECO_AC_PART) $(HANDOFF_ECO_AC_TOP)
	$(call handoff_copy,$(HANDOFF)/eco_ac,rip_part,$(HANDOFF_ECO_AC_PART))
	$(call handoff_copy,$(HANDOFF)/eco_ac,rip_top,$(HANDOFF_ECO_AC_TOP))

handoff-eco-bc: $(HANDOFF_ECO_C_PART) $(HANDOFF_ECO_BC_TOP)
	$(call handoff_copy,$(HANDOFF)/eco_bc,rip_part,$(HANDOFF_ECO_C_PART))
	$(call handoff_copy,$(HANDOFF)/eco_bc,rip_top,$(HANDOFF_ECO_BC_TOP))
