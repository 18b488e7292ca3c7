# ------------------------------------------------------------------------------
# prove_eco.mk   Equivalence of each ECO's routed netlist with its RTL
# ------------------------------------------------------------------------------

.PHONY: prove-eco-a

# ------------------------------------------------------------------ ECO a
# The final netlist of the changed partition against the patched RTL, with the
# stages of the patched synthesis as hints. Given the base sources and the
# base's stages instead, the proof must fail.
ECO_A_PROVE       ?= $(ECO_A_BUILD)/prove
ECO_A_PROVE_RTL   ?= $(ECO_A_RTL)
ECO_A_PROVE_HINTS ?= $(ECO_A_BUILD)/synth/stages

prove-eco-a: $(ECO_A_NETLIST_FINAL) $(ECO_A_NETLIST)
	$(PROVE_LEVEL) --top rip_part --netlist $(ECO_A_NETLIST_FINAL) \
	    --work $(ECO_A_PROVE) --hints $(ECO_A_PROVE_HINTS) \
	    $(addprefix --clock ,$(PART_CLOCKS)) --drop-port scan_out -- $(ECO_A_PROVE_RTL)

# ------------------------------------------------------------------ ECO b
# The final netlist of the changed top against the patched RTL, the
# partitions kept as boxes as in the base's proof of the top. The scan chains
# are compared with scan_en held low, and the scan outputs are left out.
ECO_B_PROVE       ?= $(ECO_B_BUILD)/prove
ECO_B_PROVE_RTL   ?= $(ECO_B_RTL)
ECO_B_PROVE_HINTS ?= $(ECO_B_BUILD)/synth/stages

.PHONY: prove-eco-b

prove-eco-b: $(ECO_B_NETLIST_FINAL) $(ECO_B_NETLIST)
	$(PROVE_LEVEL) --top rip_top --netlist $(ECO_B_NETLIST_FINAL) \
	    --work $(ECO_B_PROVE) --hints $(ECO_B_PROVE_HINTS) \
	    $(addprefix --clock ,$(TOP_CLOCKS)) --blackbox rip_part --drop-port scan_out -- $(ECO_B_PROVE_RTL)

# ------------------------------------------------------------------ ECO c
# The routed partition of each metal-only revision against its patched RTL,
# with the stages of that RTL's synthesis as hints. Given the sources of the
# revision it starts from, the proof must fail.
ECO_C_PROVE        ?= $(ECO_c_BUILD)/prove
ECO_C_PROVE_RTL    ?= $(ECO_c_RTL)
ECO_C_PROVE_HINTS  ?= $(ECO_c_BUILD)/synth/stages
ECO_AC_PROVE       ?= $(ECO_ac_BUILD)/prove
ECO_AC_PROVE_RTL   ?= $(ECO_ac_RTL)
ECO_AC_PROVE_HINTS ?= $(ECO_ac_BUILD)/synth/stages

.PHONY: prove-eco-c prove-eco-ac

prove-eco-c: $(ECO_c_NETLIST_FINAL) $(ECO_c_NETLIST)
	$(PROVE_LEVEL) --top rip_part --netlist $(ECO_c_NETLIST_FINAL) \
	    --work $(ECO_C_PROVE) --hints $(ECO_C_PROVE_HINTS) \
	    $(addprefix --clock ,$(PART_CLOCKS)) --drop-port scan_out -- $(ECO_C_PROVE_RTL)

prove-eco-ac: $(ECO_ac_NETLIST_FINAL) $(ECO_ac_NETLIST)
	$(PROVE_LEVEL) --top rip_part --netlist $(ECO_ac_NETLIST_FINAL) \
	    --work $(ECO_AC_PROVE) --hints $(ECO_AC_PROVE_HINTS) \
	    $(addprefix --clock ,$(PART_CLOCKS)) --drop-port scan_out -- $(ECO_AC_PROVE_RTL)

# ------------------------------------------------------------------ ECO b: wait identity
# ECO b forms its wait from the span check's compare and three equal compares
# (eco/b/wait_identity/new.sv) instead of a compare of its own against the
# wait limit (old.sv). The synthesized new form must be equal to the old one
# for every input, with no clock and no scan.
ECO_B_WAIT       = $(ECO_B_BUILD)/wait_identity
ECO_B_WAIT_NEW   ?= eco/b/wait_identity/new.sv
ECO_B_WAIT_OLD   ?= eco/b/wait_identity/old.sv

.PHONY: prove-eco-b-wait

prove-eco-b-wait: $(ECO_B_WAIT_NEW) $(ECO_B_WAIT_OLD) eco/b/wait_identity/far.sdc tools/synth.tcl
	rm -rf $(ECO_B_WAIT)
	mkdir -p $(ECO_B_WAIT)/synth
	$(SYNTHESIZE) far $(ECO_B_WAIT)/synth eco/b/wait_identity/far.sdc $(ECO_THREADS) $(ECO_B_WAIT_NEW) > $(ECO_B_WAIT)/synth.log 2>&1
	$(PROVE_LEVEL) --top far --netlist $(ECO_B_WAIT)/synth/far.v --work $(ECO_B_WAIT)/prove \
	    --hints $(ECO_B_WAIT)/synth/stages --no-scan -- $(ECO_B_WAIT_OLD)
