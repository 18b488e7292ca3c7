# ------------------------------------------------------------------------------
# tools.mk   Commands of the team's synthesis, layout and checking tools
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------ synthesis
# SYNTHESIZE TOP OUT_DIR SDC THREADS SOURCE...
SYNTHESIZE = gatesyn tools/synth.tcl
# LINT TOP SOURCE...
LINT       = gatesyn lint --rules chip --top

# ------------------------------------------------------------------ place and route
# ROUTER runs an OpenROAD Tcl script; the flow's steps run on it too.
ROUTER_EXE := $(shell command -v laypnr)
ROUTER     = $(ROUTER_EXE) -exit
FLOW_TOOLS = OPENROAD_EXE=$(ROUTER_EXE)
# TIMER_SETUP is sourced by a check that times with the router, so that its
# timer reads arcs as the sign-off timer does.
TIMER_SETUP = $(CURDIR)/tools/timer_setup.tcl

# ------------------------------------------------------------------ simulation
# SIMULATE TOP FILE... +PLUSARG...
SIMULATE = poppy sim --top

# ------------------------------------------------------------------ equivalence
# PROVE JOB_FILE, run in the job's own folder
PROVE = eqcheck --config

# PROVE_CONES DIR: prove the paired outputs of DIR/in/golden.v and
# DIR/in/candidate.v equal, or name those that differ in DIR/failing.txt
PROVE_CONES = tools/prove_cones.sh

# SIMULATE_ACTIVITY FILE SCOPE: SIMULATE that also writes the switching
# activity of SCOPE to FILE (SAIF)
SIMULATE_ACTIVITY = poppy sim --activity $(1) --activity-scope $(2) --top
