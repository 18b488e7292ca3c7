# ------------------------------------------------------------------------------
# Makefile   Narew-RIP synthesis, layout and sign-off targets
# ------------------------------------------------------------------------------

include tools/tools.mk

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

.DELETE_ON_ERROR:

.PHONY: all synth-part floorplan-part place-part cts-part grt-part route-part views-part signoff-part report-part image-part synth-top bench lint signoff-ci clean FORCE
all: place-part synth-top

# ------------------------------------------------------------------ design files
# Source lists come from the sign-off design files, so that synthesis, the
# simulator and sign-off read the same files in the same order.
json_value = $(shell python3 -c 'import json; d = json.load(open("$(1)")); print(" ".join($(2)) if isinstance($(2), list) else $(2))')

PART_RTL    := $(call json_value,designs/rip_part.json,d["files"])
TOP_RTL     := $(call json_value,designs/rip_top.json,d["files"])
BENCH_TOP   := $(call json_value,designs/rip_top.json,d["bench"]["top"])
BENCH_FILES := $(call json_value,designs/rip_top.json,d["bench"]["files"])
MODELS      = $(sort $(wildcard rtl/models/*.v))

# ------------------------------------------------------------------ content stamps
# A stage reruns when the content of its inputs changes, not their time: each
# stamp is rewritten only when the hash of its inputs differs from the last.
STAMPS = build/stamps

define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

# ------------------------------------------------------------------ partition synthesis
PART_BUILD   = $(CURDIR)/build/rip_part
PART_NETLIST = $(PART_BUILD)/synth/rip_part.v

synth-part: $(PART_NETLIST)

$(PART_NETLIST): $(STAMPS)/part-synth.sha
	@mkdir -p $(@D)
	$(SYNTHESIZE) rip_part $(@D) constraints/rip_part.sdc $(THREADS) $(PART_RTL) 2>&1 | tee $(@D)/synth.log
	@test -s $@
$(eval $(call stamp,part-synth,$(PART_RTL) constraints/rip_part.sdc tools/synth.tcl))

# ------------------------------------------------------------------ partition layout
PART_RESULTS = $(PART_BUILD)/results/asap7/rip_part/base
PART_DEF     = $(PART_BUILD)/rip_part_placed.def
PART_FLOW    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/rip_part.mk WORK_HOME=$(PART_BUILD) \
               PART_BUILD=$(PART_BUILD) NUM_CORES=$(THREADS) \
               SYNTH_NETLIST_FILES=$(PART_NETLIST) $(FLOW_TOOLS)
PART_SETTINGS = flow/rip_part.mk constraints/rip_part.sdc

floorplan-part: $(PART_RESULTS)/2_floorplan.odb
place-part: $(PART_DEF)

$(PART_BUILD)/floorplan.mk: $(STAMPS)/part-size.sha
	NETLIST=$(PART_NETLIST) FLOORPLAN_MK=$@ $(ROUTER) flow/part_floorplan.tcl 2>&1 | tee $(PART_BUILD)/floorplan.log
	@test -s $@
$(eval $(call stamp,part-size,$(PART_NETLIST) flow/part_floorplan.tcl))

# The register file's abstract leaves its M4 supply rails bare between the pin
# column and its obstruction, and no wire can reach a pin in line with a rail
# without breaking the end-of-line rules. The run-time copy covers the whole
# macro with its M4 obstruction, as the SRAM's abstract does.
PART_FIFO_LEF = $(PART_BUILD)/fakeregfile_128x64.lef

$(PART_FIFO_LEF): $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
	@mkdir -p $(@D)
	sed 's/RECT 0.1 0 8.260 33.600/RECT 0 0 8.360 33.600/' $< > $@
	@test $$(grep -c 'RECT 0 0 8.360 33.600' $@) -eq 4 || { echo "$@: M4 obstruction not widened"; rm $@; exit 1; }

# The flow settings include the die size, so it must exist before any step.
$(PART_RESULTS)/1_synth.odb: $(STAMPS)/part-netlist.sha | $(PART_BUILD)/floorplan.mk $(PART_FIFO_LEF)
	$(PART_FLOW) do-yosys do-1_synth
$(eval $(call stamp,part-netlist,$(PART_NETLIST) $(PART_SETTINGS)))

$(PART_RESULTS)/2_1_floorplan.odb: $(STAMPS)/part-floorplan.sha
	$(PART_FLOW) do-2_1_floorplan
$(eval $(call stamp,part-floorplan,$(PART_RESULTS)/1_synth.odb $(PART_BUILD)/floorplan.mk flow/part_pins.tcl flow/scan_swap.tcl $(PART_SETTINGS)))

$(PART_RESULTS)/2_2_floorplan_macro.odb: $(STAMPS)/part-macros.sha
	$(PART_FLOW) do-2_2_floorplan_macro
$(eval $(call stamp,part-macros,$(PART_RESULTS)/2_1_floorplan.odb flow/part_macros.tcl $(PART_SETTINGS)))

$(PART_RESULTS)/2_floorplan.odb: $(STAMPS)/part-grid.sha
	$(PART_FLOW) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
$(eval $(call stamp,part-grid,$(PART_RESULTS)/2_2_floorplan_macro.odb flow/part_pdn.tcl $(PART_SETTINGS)))

$(PART_RESULTS)/3_3_place_gp.odb: $(STAMPS)/part-global.sha
	$(PART_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
$(eval $(call stamp,part-global,$(PART_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/spare_cells.tcl $(PART_SETTINGS)))

$(PART_RESULTS)/3_place.odb: $(STAMPS)/part-detail.sha
	$(PART_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
$(eval $(call stamp,part-detail,$(PART_RESULTS)/3_3_place_gp.odb $(PART_SETTINGS)))

$(PART_DEF): $(STAMPS)/part-report.sha
	$(PART_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/part_place_report.tcl PLACED_DEF=$@
	@test -s $@
$(eval $(call stamp,part-report,$(PART_RESULTS)/3_place.odb flow/part_place_report.tcl $(PART_SETTINGS)))

# ------------------------------------------------------------------ partition clock tree and routing
PART_FINAL_DEF = $(PART_BUILD)/rip_part_final.def
PART_GDS       = $(PART_BUILD)/rip_part.gds

cts-part: $(PART_RESULTS)/4_cts.odb
grt-part: $(PART_RESULTS)/5_1_grt.odb
route-part: $(PART_FINAL_DEF) $(PART_GDS)

$(PART_RESULTS)/4_cts.odb: $(STAMPS)/part-cts.sha
	$(PART_FLOW) do-4_1_cts do-4_cts
$(eval $(call stamp,part-cts,$(PART_RESULTS)/3_place.odb flow/part_pre_cts.tcl flow/part_post_cts.tcl $(PART_SETTINGS)))

$(PART_RESULTS)/5_1_grt.odb: $(STAMPS)/part-grt.sha
	$(PART_FLOW) do-5_1_grt
$(eval $(call stamp,part-grt,$(PART_RESULTS)/4_cts.odb $(PART_SETTINGS)))

$(PART_RESULTS)/5_route.odb: $(STAMPS)/part-droute.sha
	$(PART_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
$(eval $(call stamp,part-droute,$(PART_RESULTS)/5_1_grt.odb $(PART_SETTINGS)))

# The final report extracts the routed layout and writes the DEF before the
# extraction; the stream follows the DEF.
$(PART_RESULTS)/6_final.gds: $(STAMPS)/part-final.sha
	$(PART_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
$(eval $(call stamp,part-final,$(PART_RESULTS)/5_route.odb flow/part_final_timing.tcl $(PART_SETTINGS)))

$(PART_FINAL_DEF): $(PART_RESULTS)/6_final.gds
	cp $(PART_RESULTS)/6_final.def $@

$(PART_GDS): $(PART_RESULTS)/6_final.gds flow/gds_pins.py
	python3 flow/gds_pins.py $< $@

# ------------------------------------------------------------------ partition views
# The top reads the abstract and one timing view for each corner. Each view is
# written in a session of its own, because with several corners loaded every
# view gets the slow corner's clock-to-output.
PART_CORNERS = slow fast typical
PART_VIEWS   = $(PART_BUILD)/rip_part.lef $(foreach corner,$(PART_CORNERS),$(PART_BUILD)/rip_part_$(corner).lib)

views-part: $(PART_VIEWS)

$(PART_BUILD)/rip_part_%.lib: $(PART_RESULTS)/6_final.gds flow/block_views.tcl constraints/rip_part.sdc
	VIEW_CORNER=$* VIEW_DIR=$(PART_BUILD) VIEW_DESIGN=rip_part VIEW_DB=$(PART_RESULTS)/6_final.odb \
	    VIEW_SPEF=$(PART_RESULTS)/6_final.spef VIEW_SDC=constraints/rip_part.sdc \
	    $(ROUTER) flow/block_views.tcl 2>&1 | tee $(PART_BUILD)/views_$*.log
	@test -s $@

$(PART_BUILD)/rip_part.lef: $(PART_BUILD)/rip_part_slow.lib
	@test -s $@

# ------------------------------------------------------------------ sign-off
# make signoff builds every level and revision to GDS, runs the sign-off
# command on each, one at a time (the base partition and top, then the ECO-a
# partition and top, then the ECO-b top), then the project's own checks and the
# ECO proofs, then the same for the ECO-c combinations and the ECO-b top with
# the ECO-a and ECO-a-and-c partitions, and counts the results. make signoff
# SIGNOFF_FLAGS=--release applies the release bars, under which nothing may be
# open.
SIGNOFF_FLAGS ?=
SIGNOFF_TARGETS = signoff-part signoff-top signoff-eco-a signoff-eco-a-top signoff-eco-b \
                  check-scan-part check-scan-top check-reset-x \
                  check-slvt-part check-slvt-top check-util-part check-flat-timing check-ir-top \
                  report-clock-top check-scan-eco-b check-flat-timing-eco-a check-flat-timing-eco-b \
                  report-clock-top-eco-a report-clock-top-eco-b check-ir-top-eco-a check-ir-top-eco-b \
                  prove-top-final prove-eco-a prove-eco-b \
                  signoff-eco-c signoff-eco-c-top signoff-eco-bc-top signoff-eco-ac signoff-eco-ac-top \
                  bench-eco-c-base check-flat-timing-eco-c check-flat-timing-eco-ac check-flat-timing-eco-bc \
                  report-clock-top-eco-c report-clock-top-eco-ac report-clock-top-eco-bc \
                  check-ir-top-eco-c check-ir-top-eco-ac check-ir-top-eco-bc \
                  prove-eco-c prove-eco-ac \
                  signoff-eco-ab-top signoff-eco-abc-top check-flat-timing-eco-ab check-flat-timing-eco-abc \
                  report-clock-top-eco-ab report-clock-top-eco-abc check-ir-top-eco-ab check-ir-top-eco-abc

.PHONY: signoff

signoff:
	LOG_DIR=build/checks/logs scripts/run_checks.sh $(SIGNOFF_TARGETS)

# ------------------------------------------------------------------ release run in parts
# The whole list takes about eight hours on one machine, so the
# release run may also be made as four parts, each from an empty build folder
# and with the release bars. A top's sign-off reads its partition's sign-off
# run, so each part holds one partition revision's run and every top that
# places that partition, with their checks.
RELEASE_RUN_1 = signoff-part signoff-top signoff-eco-b \
                check-scan-part check-scan-top check-reset-x check-slvt-part check-slvt-top check-util-part \
                check-flat-timing check-ir-top report-clock-top \
                check-scan-eco-b check-flat-timing-eco-b report-clock-top-eco-b check-ir-top-eco-b \
                prove-top-final prove-eco-b
RELEASE_RUN_2 = signoff-eco-a signoff-eco-a-top signoff-eco-ab-top \
                check-flat-timing-eco-a report-clock-top-eco-a check-ir-top-eco-a \
                check-flat-timing-eco-ab report-clock-top-eco-ab check-ir-top-eco-ab \
                prove-eco-a
RELEASE_RUN_3 = signoff-eco-c signoff-eco-c-top signoff-eco-bc-top bench-eco-c-base \
                check-flat-timing-eco-c report-clock-top-eco-c check-ir-top-eco-c \
                check-flat-timing-eco-bc report-clock-top-eco-bc check-ir-top-eco-bc \
                prove-eco-c
RELEASE_RUN_4 = signoff-eco-ac signoff-eco-ac-top signoff-eco-abc-top \
                check-flat-timing-eco-ac report-clock-top-eco-ac check-ir-top-eco-ac \
                check-flat-timing-eco-abc report-clock-top-eco-abc check-ir-top-eco-abc \
                prove-eco-ac
RELEASE_RUNS  = 1 2 3 4

.PHONY: $(addprefix release-run-,$(RELEASE_RUNS)) check-release-runs

# The top takes the routed partition's views only if they exist when make
# starts, and early views from the partition's database otherwise, so every
# part first writes them in a make call of its own, as signoff-part does at
# the head of the whole list.
$(addprefix release-run-,$(RELEASE_RUNS)): release-run-%:
	LOG_DIR=build/checks/logs SIGNOFF_FLAGS=--release scripts/run_checks.sh views-part $(RELEASE_RUN_$*)

# Every target of the whole list must be in exactly one part, and the parts
# hold nothing else.
check-release-runs:
	@python3 scripts/release_runs.py --whole '$(SIGNOFF_TARGETS)' $(foreach run,$(RELEASE_RUNS),--part '$(RELEASE_RUN_$(run))')

# The top reads the partition's final views, so they are written here, and the
# top's targets run in a later make call, which finds them.
signoff-part: route-part views-part
	signoff run signoff/rip_part.toml $(SIGNOFF_FLAGS)

# ------------------------------------------------------------------ partition stage reports
# Area, cell mix and timing after the tree, the global route and the final
# extraction, with each stage's layout as DEF for the pictures.
PART_STAGES = 4_cts 5_1_grt 6_final

report-part: $(foreach stage,$(PART_STAGES),$(PART_BUILD)/$(stage)_report.log)

$(PART_BUILD)/%_report.log: $(PART_RESULTS)/%.odb flow/part_stage_report.tcl
	STAGE=$* STAGE_SDC=$*.sdc STAGE_DEF=$(PART_BUILD)/rip_part_$*.def \
	    $(PART_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/part_stage_report.tcl > $@

# ------------------------------------------------------------------ partition pictures
image-part: $(PART_BUILD)/rip_part_placed.png $(PART_BUILD)/rip_part_routed.png $(PART_BUILD)/rip_part_congestion.png

$(PART_BUILD)/rip_part_congestion.png: $(PART_BUILD)/5_1_grt_report.log flow/save_congestion.tcl flow/congestion_image.py
	DEF=$(PART_BUILD)/rip_part_5_1_grt.def FIFO_LEF=$(PART_FIFO_LEF) CONGESTION_CSV=$(@:.png=.csv) \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/save_congestion.tcl
	python3 flow/congestion_image.py $(@:.png=.csv) $@

$(PART_BUILD)/rip_part_placed.png: $(PART_DEF) flow/save_image.tcl
	DEF=$(PART_DEF) IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/save_image.tcl

$(PART_BUILD)/rip_part_routed.png: $(PART_FINAL_DEF) flow/save_image.tcl
	DEF=$(PART_FINAL_DEF) IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/save_image.tcl

# ------------------------------------------------------------------ top synthesis
TOP_BUILD   = $(CURDIR)/build/rip_top
TOP_NETLIST = $(TOP_BUILD)/synth/rip_top.v

synth-top: $(TOP_NETLIST)

# The partitions are hardened apart, so the top's synthesis keeps them as boxes.
$(TOP_NETLIST): $(STAMPS)/top-synth.sha
	@mkdir -p $(@D)
	SYNTH_BLACKBOXES=rip_part $(SYNTHESIZE) rip_top $(@D) constraints/rip_top.sdc $(THREADS) $(TOP_RTL) 2>&1 | tee $(@D)/synth.log
	@test -s $@
$(eval $(call stamp,top-synth,$(TOP_RTL) constraints/rip_top.sdc tools/synth.tcl))

# ------------------------------------------------------------------ simulation and lint
# One simulator run for each entry of the bench's run list, at the first
# clock's period, as sign-off runs it; a run passes only on a last line of
# BENCH PASS.
BENCH_PERIOD := $(call json_value,designs/rip_top.json,d["clocks"][0]["period_ns"])

bench:
	@mkdir -p build/rip_top/bench
	python3 -c 'import json; print("\n".join(json.load(open("designs/rip_top.json"))["bench"]["plusargs"]))' | \
	while read -r plusargs; do \
	    log=build/rip_top/bench/$$(echo $$plusargs | tr -c 'a-z0-9_\n' '_').log; \
	    $(SIMULATE) $(BENCH_TOP) $(TOP_RTL) $(MODELS) $(BENCH_FILES) $$plusargs +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    result=$$(tail -n 1 $$log); \
	    echo "$$plusargs: $$result"; \
	    test "$$result" = "BENCH PASS" || exit 1; \
	done

# The arbiter alone against its placement of headers taken around the first
# knot after reset or a store clear.
HEADER_STALE_TEST_SRC = rtl/rip_arbiter.sv rtl/rip_clock_gate.sv rtl/models/ICGx1_ASAP7_75t_L.v

.PHONY: test-header-stale

test-header-stale: tests/header_stale_test.sv
	@mkdir -p build/rip_top/header_stale
	$(SIMULATE) header_stale_test tests/header_stale_test.sv $(HEADER_STALE_TEST_SRC) > build/rip_top/header_stale/test.log 2>&1; \
	result=$$(tail -n 1 build/rip_top/header_stale/test.log); \
	echo "test-header-stale: $$result"; \
	test "$$result" = "BENCH PASS"

lint:
	$(LINT) rip_top $(addprefix --ours ,$(MODELS)) $(TOP_RTL)

# ------------------------------------------------------------------ continuous integration
# make ci runs every target below in turn, goes on after a failure, and ends
# with a count of passed and failed targets.
CI_TARGETS = ci-function-part ci-function-top ci-model place-part ci-floorplan \
             check-util-part prove-part ci-early-part synth-top ci-early-top ci-reset-x \
             ci-spline ci-release-runs ci-extraction-source ci-eco-patch prove-eco-b-wait \
             test-eco-b-wait test-header-stale test-header-stale-eco-b bench-eco-b

.PHONY: ci signoff-ci $(filter ci-%,$(CI_TARGETS))

ci:
	scripts/run_checks.sh $(CI_TARGETS)

signoff-ci: ci

ci-function-part:
	signoff run signoff/rip_part.toml --only lock,design,bench,mutants,coverage

ci-function-top:
	signoff run signoff/rip_top.toml --only lock,design,bench,mutants,coverage

ci-model:
	mkdir -p build/ci/model
	$(SIMULATE) model_selftest -f tests/model_selftest.f > build/ci/model/selftest.log 2>&1; \
	status=$$?; tail -n 3 build/ci/model/selftest.log; \
	test $$status -eq 0 && test "$$(tail -n 1 build/ci/model/selftest.log)" = "BENCH PASS"

# The floorplan check is also run on a copy of the placed DEF with one pose pin
# moved to the north edge, and must fail there.
ci-floorplan: $(PART_DEF)
	python3 scripts/check_floorplan.py $(PART_DEF) flow/rip_part.mk $(PART_BUILD)/floorplan.mk
	python3 scripts/misplace_pin.py $(PART_DEF) pose_valid north > build/ci/misplaced_pin.def
	! python3 scripts/check_floorplan.py build/ci/misplaced_pin.def flow/rip_part.mk $(PART_BUILD)/floorplan.mk

ci-early-part: $(PART_DEF)
	signoff run signoff/rip_part.toml --early $(PART_DEF)

ci-early-top: $(TOP_NETLIST)
	signoff run signoff/rip_top.toml --early $(TOP_NETLIST)

ci-spline:
	scripts/spline/check.sh

# The parts' check is also run with one target left out of a part, and must
# fail there.
ci-release-runs:
	$(MAKE) --no-print-directory check-release-runs
	! $(MAKE) --no-print-directory check-release-runs RELEASE_RUN_1='$(filter-out check-reset-x,$(RELEASE_RUN_1))'

ci-extraction-source:
	python3 tests/extraction_source_test.py

# The ECO patch's unit cases, which run the equivalence checker on small cone
# pairs (about 15 s).
ci-eco-patch: test-eco-patch

ci-reset-x:
	status=0; \
	SIMULATE='$(SIMULATE)' scripts/reset_x.sh rip_part build/ci/reset_part $(PART_RTL) $(MODELS) || status=1; \
	SIMULATE='$(SIMULATE)' scripts/reset_x.sh rip_top build/ci/reset_top $(TOP_RTL) $(MODELS) || status=1; \
	exit $$status

clean:
	rm -rf build/rip_part build/rip_top $(STAMPS)

include tools/prove.mk
include flow/top_targets.mk
include scripts/checks.mk
include flow/pin_order.mk
include flow/handoff.mk
include eco/eco.mk
