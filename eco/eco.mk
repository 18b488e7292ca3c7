# ------------------------------------------------------------------------------
# eco.mk   Patched source copies and bench runs of each ECO
# ------------------------------------------------------------------------------

# Each revision REV keeps its RTL and testbench changes as patches in eco/REV/.
# The frozen sources stay as they are, and the patches are applied to a copy in
# build/eco_REV/src, which is rebuilt when a source or a patch changes. The
# combinations ac (ECO a with ECO c) and bc (ECO b with ECO c) apply the
# patches of both, ECO c's last. ECO b's testbench patch does not apply over
# ECO a's, so the combinations ab and abc take ECO b's RTL patch alone and a
# testbench patch of their own, written over ECO a's and ECO a-and-c's.
ECO_REVISIONS = a b c ac bc ab abc
ECO_COPIED    = rtl tb designs constraints
ECO_INPUTS    = $(sort $(shell find $(ECO_COPIED) -type f))
ECO_COPIES    = $(foreach rev,$(ECO_REVISIONS),build/eco_$(rev)/src/.patched)
ECO_PATCHES_a  = $(sort $(wildcard eco/a/*.patch))
ECO_PATCHES_b  = $(sort $(wildcard eco/b/*.patch))
ECO_PATCHES_c  = $(sort $(wildcard eco/c/*.patch))
ECO_PATCHES_ac = $(ECO_PATCHES_a) $(ECO_PATCHES_c) $(sort $(wildcard eco/ac/*.patch))
ECO_PATCHES_bc = $(ECO_PATCHES_b) $(ECO_PATCHES_c)
ECO_PATCHES_ab  = $(ECO_PATCHES_a) eco/b/rtl.patch $(sort $(wildcard eco/ab/*.patch))
ECO_PATCHES_abc = $(ECO_PATCHES_ac) eco/b/rtl.patch $(sort $(wildcard eco/abc/*.patch))

.PHONY: $(addprefix eco-src-,$(ECO_REVISIONS)) $(addprefix bench-eco-,$(ECO_REVISIONS))

$(foreach rev,$(ECO_REVISIONS),$(eval $(call stamp,eco-src-$(rev),$(ECO_INPUTS) $(ECO_PATCHES_$(rev)))))

# ------------------------------------------------------------------ patched copy
# Every patch must apply without fuzz, or the copy is not made.
$(addprefix eco-src-,$(ECO_REVISIONS)): eco-src-%: build/eco_%/src/.patched

$(ECO_COPIES): build/eco_%/src/.patched: $(STAMPS)/eco-src-%.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -R $(ECO_COPIED) $(@D)
	@test -n "$(ECO_PATCHES_$*)" || { echo "eco/$*: no patches"; exit 1; }
	for patch in $(ECO_PATCHES_$*); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -d $(@D) -i $(CURDIR)/$$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

# ------------------------------------------------------------------ bench on the copy
# As the bench target, but with the sources, models and run list of the copy.
$(addprefix bench-eco-,$(ECO_REVISIONS)): bench-eco-%: build/eco_%/src/.patched
	@mkdir -p build/eco_$*/bench
	cd build/eco_$*/src && \
	read -r bench_top period <<< "$$(python3 -c 'import json; d = json.load(open("designs/rip_top.json")); \
	    print(d["bench"]["top"], d["clocks"][0]["period_ns"])')" && \
	sources="$$(python3 -c 'import glob, json; d = json.load(open("designs/rip_top.json")); \
	    print(" ".join(d["files"] + sorted(glob.glob("rtl/models/*.v")) + d["bench"]["files"]))')" && \
	python3 -c 'import json; print("\n".join(json.load(open("designs/rip_top.json"))["bench"]["plusargs"]))' | \
	while read -r plusargs; do \
	    log=$(CURDIR)/build/eco_$*/bench/$$(echo $$plusargs | tr -c 'a-z0-9_\n' '_').log; \
	    $(SIMULATE) $$bench_top $$sources $$plusargs +period_ns=$$period > $$log 2>&1; \
	    result=$$(tail -n 1 $$log); \
	    echo "$$plusargs: $$result"; \
	    test "$$result" = "BENCH PASS" || exit 1; \
	done

# ------------------------------------------------------------------ ECO c: bench on the base partition
# The edges run of the ECO-c testbench under the base drop rule, on the
# frozen RTL rather than the copy's, where every point under 64 mm is kept.
.PHONY: bench-eco-c-base

bench-eco-c-base: build/eco_c/src/.patched
	@mkdir -p build/eco_c/bench_base
	cd build/eco_c/src && \
	read -r bench_top period <<< "$$(python3 -c 'import json; d = json.load(open("designs/rip_top.json")); \
	    print(d["bench"]["top"], d["clocks"][0]["period_ns"])')" && \
	bench_files="$$(python3 -c 'import json; print(" ".join(json.load(open("designs/rip_top.json"))["bench"]["files"]))')" && \
	plusargs="$$(python3 -c 'import json; d = json.load(open("designs/rip_top.json")); \
	    print(next(p for p in d["bench"]["plusargs"] if p.split()[0] == "+test=edges"))') +drop_rule=base" && \
	log=$(CURDIR)/build/eco_c/bench_base/$$(echo $$plusargs | tr -c 'a-z0-9_\n' '_').log && \
	$(SIMULATE) $$bench_top $(addprefix $(CURDIR)/,$(TOP_RTL) $(MODELS)) $$bench_files $$plusargs +period_ns=$$period > $$log 2>&1; \
	result=$$(tail -n 1 "$$log"); \
	echo "$$plusargs: $$result"; \
	test "$$result" = "BENCH PASS"

# ------------------------------------------------------------------ ECO b: wait of the arbiter alone
# The patched arbiter against the knot wait, as knots are written one at a
# time, for K = 1 to 31 and requests at both ends of the window. Each header
# is taken on the pt_* inputs and n' is placed from it, whether the request
# follows at once or after more knots. The plusarg +header_at_request takes
# the header only when the request is sent, which must fail, and is kept out
# of this target.
ECO_B_WAIT_TEST_SRC = $(addprefix build/eco_b/src/rtl/,rip_arbiter.sv rip_clock_gate.sv models/ICGx1_ASAP7_75t_L.v)

.PHONY: test-eco-b-wait

test-eco-b-wait: build/eco_b/src/.patched tests/eco_b_wait_test.sv
	@mkdir -p build/eco_b/wait_test
	$(SIMULATE) eco_b_wait_test tests/eco_b_wait_test.sv $(ECO_B_WAIT_TEST_SRC) > build/eco_b/wait_test/wait.log 2>&1; \
	result=$$(tail -n 1 build/eco_b/wait_test/wait.log); \
	echo "test-eco-b-wait: $$result"; \
	test "$$result" = "BENCH PASS"

# ------------------------------------------------------------------ ECO b: header placement of the arbiter alone
# The placement test of the base arbiter on the patched one. With +eco_b its
# reference also holds back a request more than one knot interval past NEWEST.
.PHONY: test-header-stale-eco-b

test-header-stale-eco-b: build/eco_b/src/.patched tests/header_stale_test.sv
	@mkdir -p build/eco_b/header_stale
	$(SIMULATE) header_stale_test tests/header_stale_test.sv $(ECO_B_WAIT_TEST_SRC) +eco_b > build/eco_b/header_stale/test.log 2>&1; \
	result=$$(tail -n 1 build/eco_b/header_stale/test.log); \
	echo "test-header-stale-eco-b: $$result"; \
	test "$$result" = "BENCH PASS"

# ------------------------------------------------------------------ ECO a: synthesis
# The patched partition is synthesized with the base's script and settings.
# The stamp hashes the patched sources, so a change of the testbench patch
# alone leaves the layout as it is.
ECO_A_BUILD   = $(CURDIR)/build/eco_a
ECO_A_SRC     = build/eco_a/src
ECO_A_RTL     = $(addprefix $(ECO_A_SRC)/,$(PART_RTL))
ECO_A_SDC     = $(ECO_A_SRC)/constraints/rip_part.sdc
ECO_A_NETLIST = $(ECO_A_BUILD)/synth/rip_part.v
ECO_THREADS  ?= 4

.PHONY: synth-eco-a

synth-eco-a: $(ECO_A_NETLIST)

$(ECO_A_RTL) $(ECO_A_SDC): $(ECO_A_SRC)/.patched ;

$(ECO_A_NETLIST): $(STAMPS)/eco-a-synth.sha
	@mkdir -p $(@D)
	$(SYNTHESIZE) rip_part $(@D) $(ECO_A_SDC) $(ECO_THREADS) $(ECO_A_RTL) 2>&1 | tee $(@D)/synth.log
	@test -s $@
$(eval $(call stamp,eco-a-synth,$(ECO_A_RTL) $(ECO_A_SDC) tools/synth.tcl))

# ------------------------------------------------------------------ ECO a: flat netlist
# The cone copy pairs registers of the new netlist with the layout's by name,
# so the netlist is flattened the way the flow flattened the base.
ECO_A_FLAT = $(ECO_A_BUILD)/cones/rip_part_flat.v

$(ECO_A_FLAT): $(ECO_A_NETLIST) flow/eco_flatten.tcl
	@mkdir -p $(@D)
	ECO_NETLIST=$< ECO_DESIGN=rip_part ECO_FLAT_NETLIST=$@ $(ROUTER) flow/eco_flatten.tcl > $(@D)/flatten.log 2>&1
	@test -s $@

# ------------------------------------------------------------------ ECO a: cone copy
# The fan-in cones of the changed registers in the new netlist become a Tcl
# file of database edits. The base side is the netlist written from the
# frozen partition's final database.
ECO_A_ROOTS = eco/a/roots.txt
ECO_A_EDITS = $(ECO_A_BUILD)/cones/eco_a.tcl
ECO_LEFS    = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
              $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

.PHONY: cones-eco-a

cones-eco-a: $(ECO_A_EDITS)

$(ECO_A_EDITS): $(ECO_A_FLAT) $(CHECK_PART_NETLIST) $(ECO_A_ROOTS) scripts/eco_cones.py
	python3 scripts/eco_cones.py --new $(ECO_A_FLAT) --base $(CHECK_PART_NETLIST) --roots $(ECO_A_ROOTS) \
	    $(addprefix --lef ,$(ECO_LEFS)) --prefix eco_a --tcl $@ --summary $(@D)/cones.txt

# ------------------------------------------------------------------ ECO a: layout
# The changed database is the eco_a variant of the partition flow, with the
# base's settings. The ECO stage writes 6_1_fill.odb, and the flow's final
# report and stream follow from there.
ECO_A_RESULTS = $(ECO_A_BUILD)/results/asap7/rip_part/eco_a
ECO_A_FLOW    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/rip_part.mk WORK_HOME=$(ECO_A_BUILD) FLOW_VARIANT=eco_a \
                PART_BUILD=$(PART_BUILD) NUM_CORES=$(ECO_THREADS) \
                SYNTH_NETLIST_FILES=$(ECO_A_NETLIST) $(FLOW_TOOLS)
ECO_A_DEF     = $(ECO_A_BUILD)/rip_part_final.def
ECO_A_GDS     = $(ECO_A_BUILD)/rip_part.gds

.PHONY: route-eco-a views-eco-a netlist-eco-a

route-eco-a: $(ECO_A_DEF) $(ECO_A_GDS)

$(ECO_A_RESULTS)/6_1_fill.odb: $(STAMPS)/eco-a-layout.sha
	rm -f $@
	ECO_BASE_DB=$(PART_RESULTS)/6_final.odb ECO_BASE_SPEF=$(PART_RESULTS)/6_final.spef ECO_SDC=$(CURDIR)/$(ECO_A_SDC) ECO_EDITS=$(ECO_A_EDITS) ECO_PREFIX=eco_a \
	    $(ECO_A_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	@test -s $@
$(eval $(call stamp,eco-a-layout,$(ECO_A_EDITS) $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.spef $(ECO_A_SDC) flow/eco.tcl $(PART_SETTINGS)))

# The final report reads the extracted layout once a corner and writes the
# DEF; the stream follows the DEF.
$(ECO_A_RESULTS)/6_final.gds: $(ECO_A_RESULTS)/6_1_fill.odb flow/part_final_timing.tcl
	cp $(ECO_A_RESULTS)/6_1_fill.sdc $(ECO_A_RESULTS)/6_final.sdc
	$(ECO_A_FLOW) do-6_report do-gds

$(ECO_A_DEF): $(ECO_A_RESULTS)/6_final.gds
	cp $(ECO_A_RESULTS)/6_final.def $@

$(ECO_A_GDS): $(ECO_A_RESULTS)/6_final.gds flow/gds_pins.py
	python3 flow/gds_pins.py $< $@

# ------------------------------------------------------------------ ECO a: views and netlist
ECO_A_VIEWS   = $(ECO_A_BUILD)/rip_part.lef $(foreach corner,$(PART_CORNERS),$(ECO_A_BUILD)/rip_part_$(corner).lib)
ECO_A_NETLIST_FINAL = $(ECO_A_BUILD)/rip_part_final.v

views-eco-a: $(ECO_A_VIEWS)
netlist-eco-a: $(ECO_A_NETLIST_FINAL)

$(ECO_A_BUILD)/rip_part_%.lib: $(ECO_A_RESULTS)/6_final.gds flow/block_views.tcl $(ECO_A_SDC)
	VIEW_CORNER=$* VIEW_DIR=$(ECO_A_BUILD) VIEW_DESIGN=rip_part VIEW_DB=$(ECO_A_RESULTS)/6_final.odb \
	    VIEW_SPEF=$(ECO_A_RESULTS)/6_final.spef VIEW_SDC=$(ECO_A_SDC) \
	    $(ROUTER) flow/block_views.tcl 2>&1 | tee $(ECO_A_BUILD)/views_$*.log
	@test -s $@

$(ECO_A_BUILD)/rip_part.lef: $(ECO_A_BUILD)/rip_part_slow.lib
	@test -s $@

$(ECO_A_NETLIST_FINAL): $(ECO_A_RESULTS)/6_final.gds tools/prove_netlist.tcl
	PROVE_DB=$(ECO_A_RESULTS)/6_final.odb PROVE_NETLIST=$@ $(ROUTER) tools/prove_netlist.tcl > $(@:.v=.log) 2>&1
	@test -s $@

# ------------------------------------------------------------------ design files
# Sign-off reads each revision's patched copy through a design file whose
# paths count from the project's root (scripts/eco_design.py).
.PHONY: $(addprefix design-eco-,$(ECO_REVISIONS))

$(addprefix design-eco-,$(ECO_REVISIONS)): design-eco-%: build/eco_%/designs/rip_part.json build/eco_%/designs/rip_top.json

define eco_design_rule
build/eco_$(1)/designs/$(2).json: build/eco_$(1)/src/.patched scripts/eco_design.py
	python3 scripts/eco_design.py build/eco_$(1)/src designs/$(2).json $$@
endef
$(foreach rev,$(ECO_REVISIONS),$(foreach level,rip_part rip_top,$(eval $(call eco_design_rule,$(rev),$(level)))))

# ------------------------------------------------------------------ ECO a: sign-off of the partition
# The [frozen] table is generated from the ECO stage's change list and
# committed; the target first checks that the committed table is the one that
# this layout gives.
ECO_A_FROZEN = signoff/rip_part_eco_a.frozen.toml
ECO_A_KEEP   = ports,clock_tree,placement,pins,pin_order,outline
ECO_A_REASON = ECO a replaces the fan-in cones of the image merge's result and forward words; the swept base cells of those cones are removed and listed here

.PHONY: frozen-eco-a signoff-eco-a

frozen-eco-a: $(ECO_A_RESULTS)/6_1_fill.odb scripts/frozen_except.py
	python3 scripts/frozen_except.py $(ECO_A_BUILD)/reports/asap7/rip_part/eco_a/eco_changes.txt \
	    build/rip_part/rip_part_final.def $(ECO_A_KEEP) $(ECO_A_BUILD)/frozen.toml "$(ECO_A_REASON)"
	@cmp $(ECO_A_BUILD)/frozen.toml $(ECO_A_FROZEN) || \
	    { echo "$(ECO_A_FROZEN) differs from $(ECO_A_BUILD)/frozen.toml, which this layout gives"; exit 1; }

signoff-eco-a: route-part route-eco-a views-eco-a design-eco-a frozen-eco-a
	signoff run signoff/rip_part_eco_a.toml $(SIGNOFF_FLAGS)

# ------------------------------------------------------------------ ECO a: the top
# The top of the ECO-a revision is the base top with the ECO-a partition: the
# top's database stays as it is, and only the stream merges the other
# partition layout. Its sign-off times the top with the ECO-a views.
ECO_A_TOP_WORK    = $(ECO_A_BUILD)/top
ECO_A_TOP_RESULTS = $(ECO_A_TOP_WORK)/results/asap7/rip_top/eco_a
ECO_A_TOP_GDS     = $(ECO_A_TOP_WORK)/rip_top.gds

.PHONY: route-eco-a-top signoff-eco-a-top

route-eco-a-top: $(ECO_A_TOP_GDS)

$(ECO_A_TOP_GDS): $(TOP_RESULTS)/6_final.gds $(ECO_A_GDS) $(ECO_A_BUILD)/rip_part.lef
	mkdir -p $(ECO_A_TOP_RESULTS) $(ECO_A_TOP_WORK)/logs/asap7/rip_top/eco_a
	cp $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(ECO_A_TOP_RESULTS)/
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(FLOW_TOOLS) DESIGN_CONFIG=$(TOP_CONFIG) \
	    WORK_HOME=$(ECO_A_TOP_WORK) FLOW_VARIANT=eco_a NUM_CORES=$(ECO_THREADS) \
	    TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) PART_LEF=$(ECO_A_BUILD)/rip_part.lef \
	    PART_SLOW_LIB=$(ECO_A_BUILD)/rip_part_slow.lib PART_FAST_LIB=$(ECO_A_BUILD)/rip_part_fast.lib \
	    PART_GDS=$(ECO_A_GDS) PART_LATENCY_DIR=$(TOP_WORK) do-gds
	cp $(ECO_A_TOP_RESULTS)/6_final.gds $@

signoff-eco-a-top: route-top route-eco-a-top views-eco-a design-eco-a $(CHECK_TOP_NETLIST)
	signoff run signoff/rip_top_eco_a.toml $(SIGNOFF_FLAGS)

# ------------------------------------------------------------------ ECO b: synthesis
# The patched top is synthesized with the base's script and settings, the
# partitions kept as boxes timed by the frozen partition's slow view.
ECO_B_BUILD   = $(CURDIR)/build/eco_b
ECO_B_SRC     = build/eco_b/src
ECO_B_RTL     = $(addprefix $(ECO_B_SRC)/,$(TOP_RTL))
ECO_B_SDC     = $(ECO_B_SRC)/constraints/rip_top.sdc
ECO_B_NETLIST = $(ECO_B_BUILD)/synth/rip_top.v

.PHONY: synth-eco-b route-eco-b views-eco-b netlist-eco-b frozen-eco-b signoff-eco-b

synth-eco-b: $(ECO_B_NETLIST)

$(ECO_B_RTL) $(ECO_B_SDC): $(ECO_B_SRC)/.patched ;

$(ECO_B_NETLIST): export SYNTH_MACRO_LIBS = $(PART_BUILD)/rip_part_slow.lib
$(ECO_B_NETLIST): $(STAMPS)/eco-b-synth.sha
	@mkdir -p $(@D)
	SYNTH_BLACKBOXES=rip_part $(SYNTHESIZE) rip_top $(@D) $(ECO_B_SDC) $(ECO_THREADS) $(ECO_B_RTL) 2>&1 | tee $(@D)/synth.log
	@test -s $@
$(eval $(call stamp,eco-b-synth,$(ECO_B_RTL) $(ECO_B_SDC) tools/synth.tcl $(PART_BUILD)/rip_part_slow.lib))

# ------------------------------------------------------------------ ECO b: the new logic alone
# The size of the change: the logic that ECO b adds, synthesized with the
# base's script and cut at the base signals that it reads.
ECO_B_LOGIC = $(ECO_B_BUILD)/new_logic/rip_eco_b_logic.v

.PHONY: synth-eco-b-logic

synth-eco-b-logic: $(ECO_B_LOGIC)

$(ECO_B_LOGIC): eco/b/new_logic.sv eco/b/new_logic.sdc tools/synth.tcl
	@mkdir -p $(@D)
	$(SYNTHESIZE) rip_eco_b_logic $(@D) eco/b/new_logic.sdc $(ECO_THREADS) eco/b/new_logic.sv > $(@D)/synth.log 2>&1
	@test -s $@
	grep -c '^ *[A-Z][A-Za-z0-9]*_ASAP7_75t_[LRS]*L* ' $@ | sed 's/^/cells /'

# ------------------------------------------------------------------ ECO b: flat netlist and patch
# The base side is the netlist written from the frozen top's final database.
# The patch rewires the base where the function first changes (eco/b/patch.txt)
# and copies the new logic's cells, reading base nets of equal function.
ECO_B_FLAT     = $(ECO_B_BUILD)/cones/rip_top_flat.v
ECO_B_PATCH    = eco/b/patch.txt
ECO_B_EDITS    = $(ECO_B_BUILD)/patch/eco_b.tcl
ECO_LIB_DIR    = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY    = $(foreach group,SIMPLE AO OA INVBUF,$(foreach vt,RVT LVT SLVT,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib.gz))) \
                 $(foreach vt,RVT LVT SLVT,$(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

$(ECO_B_FLAT): $(ECO_B_NETLIST) flow/eco_flatten.tcl
	@mkdir -p $(@D)
	ECO_NETLIST=$< ECO_DESIGN=rip_top ECO_FLAT_NETLIST=$@ \
	    ECO_MACRO_LIBS=$(PART_BUILD)/rip_part_slow.lib ECO_MACRO_LEFS=$(PART_BUILD)/rip_part.lef \
	    $(ROUTER) flow/eco_flatten.tcl > $(@D)/flatten.log 2>&1
	@test -s $@

.PHONY: patch-eco-b

patch-eco-b: $(ECO_B_EDITS)

# A net of the copy with more sources than the random patterns cover reads a
# base net only where the equivalence checker proves the two equal
# (PROVE_CONES); the proofs' inputs and logs stay in patch/proofs. The
# patch runs 16,384 random patterns: at 4,096 the change of the status read
# bit went unseen once, since its read decodes an address that few patterns
# hit, and the patch then stops on a declared change that it cannot see.
$(ECO_B_EDITS): $(ECO_B_FLAT) $(CHECK_TOP_NETLIST) $(ECO_B_PATCH) scripts/eco_patch.py scripts/eco_cones.py $(PROVE_CONES)
	@mkdir -p $(@D)
	rm -rf $(@D)/proofs
	python3 scripts/eco_patch.py --new $(ECO_B_FLAT) --base $(CHECK_TOP_NETLIST) --patch $(ECO_B_PATCH) \
	    $(addprefix --lef ,$(ECO_LEFS) $(PART_BUILD)/rip_part.lef) $(addprefix --liberty ,$(ECO_LIBERTY)) \
	    --prove $(PROVE_CONES) --prove-dir $(@D)/proofs --width 16384 \
	    --prefix eco_b --tcl $@ --summary $(@D)/patch.txt

# ------------------------------------------------------------------ ECO b: layout
# The eco_b variant of the top flow, with the base's settings and the frozen
# partition's views. The ECO stage writes 6_1_fill.odb, and the final report
# and the stream, which merges the frozen partition, follow from there.
ECO_B_TOP_WORK = $(ECO_B_BUILD)/top
ECO_B_RESULTS  = $(ECO_B_TOP_WORK)/results/asap7/rip_top/eco_b
ECO_B_FLOW     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(FLOW_TOOLS) \
                 DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_B_TOP_WORK) FLOW_VARIANT=eco_b \
                 NUM_CORES=$(ECO_THREADS) TOP_NETLIST=$(ECO_B_NETLIST) TOP_SDC=$(CURDIR)/$(ECO_B_SDC) \
                 PART_LEF=$(PART_BUILD)/rip_part.lef PART_SLOW_LIB=$(PART_BUILD)/rip_part_slow.lib \
                 PART_FAST_LIB=$(PART_BUILD)/rip_part_fast.lib PART_GDS=$(PART_BUILD)/rip_part.gds \
                 PART_LATENCY_DIR=$(TOP_WORK)
ECO_B_DEF      = $(ECO_B_TOP_WORK)/rip_top_final.def
ECO_B_GDS      = $(ECO_B_TOP_WORK)/rip_top.gds

route-eco-b: $(ECO_B_DEF) $(ECO_B_GDS)

# The new cells start beside the arbiter, whose routing is full. With four
# sites of padding a side the global route of layout eb6 left an overflow of
# 3,841 there and the routed nets of the new compare ran 2 to 5 times their
# placed length. Twelve sites spread the cells over more rows (overflow 410).
ECO_B_PAD_SITES = 12

# The stage's settings as a file, rewritten only when they change, so that
# the layout stamp sees them.
ECO_B_SETTINGS = $(ECO_B_BUILD)/layout_settings.txt

# The routed wires of the first patch's new nets were about twice as long as
# their placement estimate, and its compare missed setup by 91 ps once routed
# while the estimate had read +28 ps. The setup repair at placement therefore
# keeps 100 ps in hand on the new paths.
ECO_B_PLACE_SETUP_MARGIN = 100

$(ECO_B_SETTINGS): FORCE
	@mkdir -p $(@D)
	@printf 'ECO_PAD_SITES=%s\nECO_PLACE_SETUP_MARGIN=%s\n' $(ECO_B_PAD_SITES) $(ECO_B_PLACE_SETUP_MARGIN) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The ECO stage writes 6_1_fill.odb, which is kept as 6_1_eco.odb; the repair
# stage (flow/eco_repair.tcl) then repairs setup and hold on its extracted
# wires and writes 6_1_fill.odb, if the setup slack is below 15 ps or hold is
# missed.
ECO_B_SETUP_MARGIN = 15.0

$(ECO_B_RESULTS)/6_1_eco.odb: $(STAMPS)/eco-b-layout.sha
	rm -f $@ $(ECO_B_RESULTS)/6_1_fill.odb
	ECO_BASE_DB=$(TOP_RESULTS)/6_final.odb ECO_BASE_SPEF=$(TOP_RESULTS)/6_final.spef ECO_SDC=$(CURDIR)/$(ECO_B_SDC) \
	    ECO_EDITS=$(ECO_B_EDITS) ECO_PREFIX=eco_b ECO_PAD_SITES=$(ECO_B_PAD_SITES) ECO_PLACE_SETUP_MARGIN=$(ECO_B_PLACE_SETUP_MARGIN) \
	    $(ECO_B_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	mv $(ECO_B_RESULTS)/6_1_fill.odb $@
	mv $(ECO_B_RESULTS)/6_1_fill.sdc $(ECO_B_RESULTS)/6_1_eco.sdc
	@test -s $@

$(ECO_B_RESULTS)/6_1_fill.odb: $(ECO_B_RESULTS)/6_1_eco.odb flow/eco_repair.tcl build/rip_top/rip_top_final.def
	rm -f $@
	ECO_REPAIR_STEM=6_1_eco ECO_BASE_DEF=$(CURDIR)/build/rip_top/rip_top_final.def ECO_SETUP_MARGIN=$(ECO_B_SETUP_MARGIN) \
	    $(ECO_B_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_1_repair
	@test -s $@
$(eval $(call stamp,eco-b-layout,$(ECO_B_EDITS) $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(ECO_B_SDC) flow/eco.tcl $(ECO_B_SETTINGS) $(TOP_FLOORPLAN_SCRIPTS)))

$(ECO_B_RESULTS)/6_final.gds: $(ECO_B_RESULTS)/6_1_fill.odb $(CURDIR)/flow/top_final_timing.tcl
	cp $(ECO_B_RESULTS)/6_1_fill.sdc $(ECO_B_RESULTS)/6_final.sdc
	$(ECO_B_FLOW) do-6_report do-gds

$(ECO_B_DEF): $(ECO_B_RESULTS)/6_final.gds
	cp $(ECO_B_RESULTS)/6_final.def $@

$(ECO_B_GDS): $(ECO_B_RESULTS)/6_final.gds
	cp $< $@

# ------------------------------------------------------------------ ECO b: picture
# The centre of the top between the knot SRAMs, with the cells that the ECO
# added in red and those it removed in blue.
ECO_B_IMAGE = $(ECO_B_TOP_WORK)/rip_top_eco_b.png

.PHONY: image-eco-b

image-eco-b: $(ECO_B_IMAGE)

$(ECO_B_IMAGE): $(ECO_B_DEF) build/rip_top/rip_top_final.def flow/eco_image.py
	python3 flow/eco_image.py build/rip_top/rip_top_final.def $(ECO_B_DEF) 400,100,540,150 $@ $(CHECK_CELL_LEFS)

# ------------------------------------------------------------------ ECO b: views and netlist
ECO_B_VIEWS         = $(ECO_B_TOP_WORK)/rip_top.lef $(foreach corner,slow fast typical,$(ECO_B_TOP_WORK)/rip_top_$(corner).lib)
ECO_B_NETLIST_FINAL = $(ECO_B_TOP_WORK)/rip_top_final.v

views-eco-b: $(ECO_B_VIEWS)
netlist-eco-b: $(ECO_B_NETLIST_FINAL)

$(ECO_B_TOP_WORK)/rip_top_%.lib: $(ECO_B_RESULTS)/6_final.gds flow/block_views.tcl $(ECO_B_SDC)
	VIEW_CORNER=$* VIEW_DIR=$(ECO_B_TOP_WORK) VIEW_DESIGN=rip_top VIEW_DB=$(ECO_B_RESULTS)/6_final.odb \
	    VIEW_SPEF=$(ECO_B_RESULTS)/6_final.spef VIEW_SDC=$(ECO_B_SDC) \
	    VIEW_MACRO_LIBS=$(PART_BUILD)/rip_part_CORNER.lib \
	    $(ROUTER) flow/block_views.tcl 2>&1 | tee $(ECO_B_TOP_WORK)/views_$*.log
	@test -s $@

$(ECO_B_TOP_WORK)/rip_top.lef: $(ECO_B_TOP_WORK)/rip_top_slow.lib
	@test -s $@

$(ECO_B_NETLIST_FINAL): $(ECO_B_RESULTS)/6_final.gds tools/prove_netlist.tcl
	PROVE_DB=$(ECO_B_RESULTS)/6_final.odb PROVE_NETLIST=$@ $(ROUTER) tools/prove_netlist.tcl > $(@:.v=.log) 2>&1
	@test -s $@

# ------------------------------------------------------------------ ECO b: sign-off
ECO_B_FROZEN = signoff/rip_top_eco_b.frozen.toml
ECO_B_KEEP   = ports,clock_tree,placement,pins,pin_order,outline
ECO_B_REASON = ECO b rewires the round robin's request terms and the status read bit and adds its 18 registers on existing clock leaves; the base cells that the patch frees and the new registers are listed here

frozen-eco-b: $(ECO_B_RESULTS)/6_1_fill.odb scripts/frozen_except.py
	python3 scripts/frozen_except.py $(ECO_B_TOP_WORK)/reports/asap7/rip_top/eco_b/eco_changes.txt \
	    build/rip_top/rip_top_final.def $(ECO_B_KEEP) $(ECO_B_BUILD)/frozen.toml "$(ECO_B_REASON)" \
	    --flops $(ECO_B_EDITS)
	@cmp $(ECO_B_BUILD)/frozen.toml $(ECO_B_FROZEN) || \
	    { echo "$(ECO_B_FROZEN) differs from $(ECO_B_BUILD)/frozen.toml, which this layout gives"; exit 1; }

signoff-eco-b: route-part views-part route-top route-eco-b design-eco-b frozen-eco-b
	signoff run signoff/rip_top_eco_b.toml $(SIGNOFF_FLAGS)

# ------------------------------------------------------------------ ECO b: scan shift
# The new registers join existing chains, so every chain of the ECO-b top is
# shifted through again, with the frozen partitions.
.PHONY: check-scan-eco-b

check-scan-eco-b: $(ECO_B_NETLIST_FINAL) $(CHECK_PART_NETLIST) $(CHECK_CELLS)
	SIMULATE='$(SIMULATE)' SCAN_TOP=rip_top scripts/scan_shift.sh $(ECO_B_NETLIST_FINAL),$(CHECK_PART_NETLIST) \
	    $(CHECK_CELLS) $(ECO_B_BUILD)/scan_top $(CHECK_MACRO_MODELS)

# ------------------------------------------------------------------ hand-off of the ECO revisions
# As the base's hand-off (flow/handoff.mk): GDS, abstract, a timing view a
# corner, netlist, SPEF, one stand-alone SDC a mode and the pin order. The
# ECO-a revision hands off its partition and the base top with that
# partition: the top's GDS merges it and its timing views read its views. The
# ECO-b revision hands off its top; its partition is the base's.
ECO_A_SDC_OUT = $(foreach mode,$(HANDOFF_MODES),$(ECO_A_BUILD)/rip_part_$(mode).sdc)
ECO_A_PINS    = $(ECO_A_BUILD)/rip_part.pins
ECO_A_TOP_VIEWS = $(ECO_A_TOP_WORK)/rip_top.lef $(foreach corner,slow fast typical,$(ECO_A_TOP_WORK)/rip_top_$(corner).lib)
ECO_B_SDC_OUT = $(foreach mode,$(HANDOFF_MODES),$(ECO_B_TOP_WORK)/rip_top_$(mode).sdc)
ECO_B_PINS    = $(ECO_B_TOP_WORK)/rip_top.pins

HANDOFF_ECO_A_PART = $(ECO_A_GDS) $(ECO_A_VIEWS) $(ECO_A_NETLIST_FINAL) $(ECO_A_RESULTS)/6_final.spef $(ECO_A_SDC_OUT) $(ECO_A_PINS)
HANDOFF_ECO_A_TOP  = $(ECO_A_TOP_GDS) $(ECO_A_TOP_VIEWS) $(CHECK_TOP_NETLIST) $(TOP_RESULTS)/6_final.spef $(HANDOFF_TOP_SDC) $(PIN_ORDER_TOP)
HANDOFF_ECO_B_TOP  = $(ECO_B_GDS) $(ECO_B_VIEWS) $(ECO_B_NETLIST_FINAL) $(ECO_B_RESULTS)/6_final.spef $(ECO_B_SDC_OUT) $(ECO_B_PINS)

.PHONY: handoff-eco-a handoff-eco-b

$(ECO_A_BUILD)/rip_part_%.sdc: $(ECO_A_RESULTS)/6_final.gds constraints/rip_part.sdc flow/handoff_sdc.tcl
	HANDOFF_MODE=$* HANDOFF_DB=$(ECO_A_RESULTS)/6_final.odb HANDOFF_SPEF=$(ECO_A_RESULTS)/6_final.spef \
	    HANDOFF_SDC_SOURCE=$(ECO_A_SDC) HANDOFF_OUT=$@ \
	    $(ROUTER) flow/handoff_sdc.tcl > $(@:.sdc=_sdc.log) 2>&1
	@test -s $@ && ! grep -q 'signoff' $@

$(ECO_A_PINS): $(ECO_A_DEF) scripts/pin_order.py
	python3 scripts/pin_order.py $< $@

$(ECO_A_TOP_WORK)/rip_top_%.lib: $(TOP_RESULTS)/6_final.gds $(ECO_A_VIEWS) flow/block_views.tcl $(TOP_SDC)
	VIEW_CORNER=$* VIEW_DIR=$(ECO_A_TOP_WORK) VIEW_DESIGN=rip_top VIEW_DB=$(TOP_RESULTS)/6_final.odb \
	    VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_SDC=$(TOP_SDC) \
	    VIEW_MACRO_LIBS=$(ECO_A_BUILD)/rip_part_CORNER.lib \
	    $(ROUTER) flow/block_views.tcl 2>&1 | tee $(ECO_A_TOP_WORK)/views_$*.log
	@test -s $@

$(ECO_A_TOP_WORK)/rip_top.lef: $(ECO_A_TOP_WORK)/rip_top_slow.lib
	@test -s $@

$(ECO_B_TOP_WORK)/rip_top_%.sdc: $(ECO_B_RESULTS)/6_final.gds $(ECO_B_SDC) flow/handoff_sdc.tcl
	HANDOFF_MODE=$* HANDOFF_DB=$(ECO_B_RESULTS)/6_final.odb HANDOFF_SPEF=$(ECO_B_RESULTS)/6_final.spef \
	    HANDOFF_SDC_SOURCE=$(ECO_B_SDC) HANDOFF_OUT=$@ HANDOFF_MACRO_LIBS=$(PART_BUILD)/rip_part_slow.lib \
	    $(ROUTER) flow/handoff_sdc.tcl > $(@:.sdc=_sdc.log) 2>&1
	@test -s $@ && ! grep -q 'signoff' $@

$(ECO_B_PINS): $(ECO_B_DEF) scripts/pin_order.py
	python3 scripts/pin_order.py $< $@

handoff-eco-a: $(HANDOFF_ECO_A_PART) $(HANDOFF_ECO_A_TOP)
	$(call handoff_copy,$(HANDOFF)/eco_a,rip_part,$(HANDOFF_ECO_A_PART))
	$(call handoff_copy,$(HANDOFF)/eco_a,rip_top,$(HANDOFF_ECO_A_TOP))

handoff-eco-b: $(HANDOFF_PART) $(HANDOFF_ECO_B_TOP)
	$(call handoff_copy,$(HANDOFF)/eco_b,rip_part,$(HANDOFF_PART))
	$(call handoff_copy,$(HANDOFF)/eco_b,rip_top,$(HANDOFF_ECO_B_TOP))

# ------------------------------------------------------------------ cone copy test
# A small case with a new register and its reader, and broken copies of it
# that the cone copy must refuse.
.PHONY: test-eco-cones

test-eco-cones:
	python3 tests/eco_cones_test.py

# ------------------------------------------------------------------ netlist patch test
# A small arbiter case patched at its change points, and broken patch files
# and netlists that the patch must refuse.
.PHONY: test-eco-patch

test-eco-patch:
	python3 tests/eco_patch_test.py

# ------------------------------------------------------------------ flat timing of each revision
# The flat check of the base, on each revision's routed netlists and the
# sign-off extraction of each: ECO a is the base top with four ECO-a
# partitions, ECO b the ECO-b top with four base partitions and its patched
# constraints.
.PHONY: check-flat-timing-eco-a check-flat-timing-eco-b

check-flat-timing-eco-a: $(CHECK_TOP_NETLIST) $(ECO_A_NETLIST_FINAL) $(TOP_WORK)/rip_top_final.def $(ECO_A_DEF)
	$(MAKE) --no-print-directory check-flat-timing FLAT_LEVEL=rip_top FLAT_DIR=$(CHECKS)/flat_eco_a \
	    FLAT_NETLISTS='$(CHECK_TOP_NETLIST) $(ECO_A_NETLIST_FINAL)' \
	    FLAT_PARASITICS='- $(call SIGNOFF_PARASITICS,rip_top-eco_a)/CORNER.spef $(foreach part,0 1 2 3,u_part$(part) $(call SIGNOFF_PARASITICS,rip_part-eco_a)/CORNER.spef)' \
	    FLAT_EXTRACTIONS='signoff/rip_top_eco_a.toml=signoff-eco-a-top signoff/rip_part_eco_a.toml=signoff-eco-a' \
	    FLAT_SDC=constraints/rip_top.sdc

check-flat-timing-eco-b: $(ECO_B_NETLIST_FINAL) $(CHECK_PART_NETLIST) $(ECO_B_SDC) $(ECO_B_DEF) $(PART_FINAL_DEF)
	$(MAKE) --no-print-directory check-flat-timing FLAT_LEVEL=rip_top FLAT_DIR=$(CHECKS)/flat_eco_b \
	    FLAT_NETLISTS='$(ECO_B_NETLIST_FINAL) $(CHECK_PART_NETLIST)' \
	    FLAT_PARASITICS='- $(call SIGNOFF_PARASITICS,rip_top-eco_b)/CORNER.spef $(foreach part,0 1 2 3,u_part$(part) $(FLAT_PART_SPEF))' \
	    FLAT_EXTRACTIONS='signoff/rip_top_eco_b.toml=signoff-eco-b signoff/rip_part.toml=signoff-part' \
	    FLAT_SDC=$(ECO_B_SDC)

include eco/metal.mk
include tools/prove_eco.mk
include eco/checks.mk
include eco/combinations.mk
