# ------------------------------------------------------------------------------
# handoff.mk   Hand-off views of both levels
# ------------------------------------------------------------------------------

# Each level hands off its GDS, abstract, a timing view a corner, the netlist
# without taps and fillers, the extracted parasitics, one stand-alone SDC a
# mode and its pin order.
HANDOFF = $(CURDIR)/build/handoff
HANDOFF_MODES = func shift

HANDOFF_PART_SDC = $(foreach mode,$(HANDOFF_MODES),$(PART_BUILD)/rip_part_$(mode).sdc)
HANDOFF_TOP_SDC  = $(foreach mode,$(HANDOFF_MODES),$(TOP_WORK)/rip_top_$(mode).sdc)

HANDOFF_PART = $(PART_GDS) $(PART_VIEWS) $(CHECK_PART_NETLIST) $(PART_RESULTS)/6_final.spef $(HANDOFF_PART_SDC) $(PIN_ORDER_PART)
HANDOFF_TOP  = $(TOP_WORK)/rip_top.gds $(TOP_VIEWS) $(CHECK_TOP_NETLIST) $(TOP_RESULTS)/6_final.spef $(HANDOFF_TOP_SDC) $(PIN_ORDER_TOP)

# The constraints are resolved against the routed layout in a timing session
# of their own, so the written file needs nothing from the sign-off install.
$(PART_BUILD)/rip_part_%.sdc: $(PART_RESULTS)/6_final.gds constraints/rip_part.sdc flow/handoff_sdc.tcl
	HANDOFF_MODE=$* HANDOFF_DB=$(PART_RESULTS)/6_final.odb HANDOFF_SPEF=$(PART_RESULTS)/6_final.spef \
	    HANDOFF_SDC_SOURCE=constraints/rip_part.sdc HANDOFF_OUT=$@ \
	    $(ROUTER) flow/handoff_sdc.tcl > $(@:.sdc=_sdc.log) 2>&1
	@test -s $@ && ! grep -q 'signoff' $@

$(TOP_WORK)/rip_top_%.sdc: $(TOP_RESULTS)/6_final.gds constraints/rip_top.sdc flow/handoff_sdc.tcl
	HANDOFF_MODE=$* HANDOFF_DB=$(TOP_RESULTS)/6_final.odb HANDOFF_SPEF=$(TOP_RESULTS)/6_final.spef \
	    HANDOFF_SDC_SOURCE=constraints/rip_top.sdc HANDOFF_OUT=$@ HANDOFF_MACRO_LIBS=$(TOP_VIEW_DIR)/rip_part_slow.lib \
	    $(ROUTER) flow/handoff_sdc.tcl > $(@:.sdc=_sdc.log) 2>&1
	@test -s $@ && ! grep -q 'signoff' $@

.PHONY: handoff handoff-base

# make handoff hands off the base and each ECO revision, each in a folder of
# its own (build/handoff/REVISION/LEVEL); the ECO revisions' files are listed
# in eco/eco.mk. SHA256SUMS covers every file.
handoff: handoff-base handoff-eco-a handoff-eco-b handoff-eco-c handoff-eco-ac handoff-eco-bc handoff-eco-ab handoff-eco-abc
	find $(HANDOFF) -mindepth 1 -maxdepth 1 ! -name base ! -name eco_a ! -name eco_b ! -name eco_c ! -name eco_ac ! -name eco_bc ! -name eco_ab ! -name eco_abc -exec rm -rf {} +
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	cat $(HANDOFF)/SHA256SUMS

# handoff_copy FOLDER LEVEL FILES: the files of one level, with the SPEF and
# the netlist under the level's name.
define handoff_copy
	rm -rf $(1)/$(2)
	mkdir -p $(1)/$(2)
	cp $(3) $(1)/$(2)/
	mv $(1)/$(2)/6_final.spef $(1)/$(2)/$(2).spef
	mv $(1)/$(2)/$(2)_final.v $(1)/$(2)/$(2).v
endef

handoff-base: $(HANDOFF_PART) $(HANDOFF_TOP)
	$(call handoff_copy,$(HANDOFF)/base,rip_part,$(HANDOFF_PART))
	$(call handoff_copy,$(HANDOFF)/base,rip_top,$(HANDOFF_TOP))
