# M2S path of a CXL.mem upstream switch port

SHELL := /bin/bash
REPOSITORY := $(abspath .)
THREADS ?= 4

.PHONY: help lint bench function early ci signoff own-checks test-view-checks test-clock-tree-paths

help:
	@echo "make lint        Verilator lint of the RTL"
	@echo "make bench       signoff's lock, design and bench checks on the top"
	@echo "make function    the same with mutants and coverage"
	@echo "make model       Murphi protocol models (outside CI)"
	@echo "make partitions  both partitions through placement"
	@echo "make place-m2s_port  the top through placement, on the partitions' views"
	@echo "make early       signoff --early on every level"
	@echo "make fourstate   Icarus four-state run: no unknown control output after reset"
	@echo "make scan-shift  shift simulation through every chain of the stitched levels"
	@echo "make flat-timing flat timing of all levels with their parasitics, both modes, SS and FF"
	@echo "make slvt-share  SLVT share of every level's latest database"
	@echo "make ci          what CI runs"
	@echo "make signoff     every level to GDS, signoff on each, then the project's own checks (hours)"
	@echo "make eco-rtl     the frozen RTL with the late change's patches applied, in build/rtl-eco"
	@echo "make handoff     hand-off views of every level for switch integration (after make signoff)"
	@echo "make readback    the top's hand-off LEF and timing views read back against its DEF and flat timing"
	@echo "make proof-mutants  proofs that the benches' surviving mutants change no output (test-proof-mutants: a bad one)"
	@echo "make test-view-checks  the rewrite of the views' setup and hold values refuses a value off its figure"
	@echo "make test-clock-tree-paths  the top view's clock tree paths refuse a value off its sink's arrival"

include flow/Makefile.inc
include flow/m2s_port/m2s_port.mk
-include model/murphi/Makefile.inc
include scripts/checks.mk
include scripts/flat.mk
include scripts/eco.mk
include scripts/eco_unit.mk
include flow/eco.mk
include flow/m2s_port/eco.mk
include scripts/handoff.mk
include scripts/readback.mk
include scripts/proofs.mk

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_MODELS := rtl/sim/fakeregfile_64x64.sv rtl/sim/fakeregfile_32x46.sv tb/models/ICGx1_ASAP7_75t_L.sv

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module m2s_port \
	  $(RTL_FILES) $(SIM_MODELS)

# The bench as signoff runs it
bench:
	signoff run signoff/m2s_port.toml --only lock,design,bench --out build/signoff/bench

# Coverage joined at RTL freeze
function:
	signoff run signoff/m2s_port.toml --only lock,design,bench,mutants,coverage --out build/signoff/function

# Constraints of every level against its limits, before routing
early: place-m2s_ingress synth-m2s_egress synth-m2s_port
	signoff run signoff/m2s_ingress.toml --early build/flow-part/m2s_ingress/4_place.odb --out build/signoff/early-m2s_ingress
	signoff run signoff/m2s_egress.toml --early build/flow-part/m2s_egress/1_synth.v --out build/signoff/early-m2s_egress
	signoff run signoff/m2s_port.toml --early build/flow-top/1_synth.v --out build/signoff/early-m2s_port

ci:
	$(MAKE) function
	$(MAKE) early
	$(MAKE) fourstate test-fourstate
	$(MAKE) check-place-m2s_ingress test-check-place check-floorplan-m2s_ingress test-check-floorplan test-check-utilization check-bumps test-check-bumps
	$(MAKE) eco-arbiter-unit test-eco-arbiter-unit test-eco-share
	$(MAKE) test-view-checks test-clock-tree-paths

# The partitions' views take their setup and hold values from derated timing (flow/m2s_port/view_checks.tcl): the
# rewrite must refuse a value off its underated figure and a figure without an arc
test-view-checks:
	tclsh scripts/view_checks_test.tcl build/checks/view_checks

# The top's hand-off views take their clock tree paths through the partitions' trees
# (scripts/handoff/clock_tree_paths.tcl): the rewrite must refuse a value off its sink's arrival and a clock pin
# without its arcs
test-clock-tree-paths:
	tclsh scripts/clock_tree_paths_test.tcl build/checks/clock_tree_paths

# Legality of the placed partitions: placement, supplies and constraints
check-place-%: place-%
	LEVEL=$* LEVEL_DIR=$(FLOW_PART)/$* REPOSITORY=$(REPOSITORY) STAGE=4_place $(OPENROAD) flow/common/check_stage.tcl

# The legality check must refuse an ingress whose SRAMs overlap
test-check-place: place-m2s_ingress
	@mkdir -p build/checks/macro_overlap
	@SOURCE_DB=$(FLOW_PART)/m2s_ingress/4_place.odb LEVEL_DIR=build/checks/macro_overlap \
	  $(OPENROAD) tests/cases/macro_overlap.tcl > build/checks/macro_overlap/make.log 2>&1
	@LEVEL=m2s_ingress LEVEL_DIR=build/checks/macro_overlap REPOSITORY=$(REPOSITORY) STAGE=4_place \
	  $(OPENROAD) flow/common/check_stage.tcl > build/checks/macro_overlap/check.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "illegal macro placements" build/checks/macro_overlap/check.log; then \
	  echo "test-check-place: the overlapping SRAMs are refused"; \
	else \
	  echo "test-check-place: FAIL, exit $$status, see build/checks/macro_overlap/check.log"; exit 1; \
	fi

# Sign-off
# Every level is built from this checkout to GDS, the partitions first, since the top reads their views. signoff runs
# on each partition and then on the top, whose levels check reads the partitions' runs. The late change starts from
# the routed egress, so it follows the frozen egress's final stage. The steps below run side by side where one does
# not need another (SIGNOFF_JOBS at a time); each keeps its log and exit status in build/signoff-steps, a step whose
# inputs failed does not run and counts as failed, and the project's own checks run on the final databases whatever
# the verdicts. The target fails at the end if any step failed or did not run.
# Detailed routing and repair depend on the thread count, so each level is built at the count of its signed-off run.
THREADS_m2s_ingress := 8
THREADS_m2s_egress := 4
THREADS_m2s_port := 6
THREADS_eco_egress := 4
THREADS_eco_port := 6
SIGNOFF_JOBS ?= 3
# --release: nothing may stand open in signoff/pending
SIGNOFF_FLAGS ?= --release
SIGNOFF_STEPS_DIR := build/signoff-steps
# In this order make starts the steps whose inputs are ready: the top and the late change first, being the longest chain.
# The late change starts only from an egress whose sign-off passed on the same database (flow/eco.mk).
SIGNOFF_STEPS := final-ingress final-egress final-top signoff-egress eco-egress eco-top signoff-ingress \
	signoff-egress-eco signoff-top signoff-top-eco own-checks

# signoff_step NAME,STEPS IT NEEDS,COMMAND
define signoff_step
	@for need in $(2); do \
	  if [ "$$(cat $(SIGNOFF_STEPS_DIR)/$$need.status 2>/dev/null)" != 0 ]; then \
	    echo "needs $$need, which failed or did not run" > $(SIGNOFF_STEPS_DIR)/$(1).log; \
	    echo "not run" > $(SIGNOFF_STEPS_DIR)/$(1).status; \
	    echo "signoff step $(1): not run, $$need failed"; exit 0; \
	  fi; \
	done; \
	echo "signoff step $(1): started $$(date -u +%H:%M:%S), log in $(SIGNOFF_STEPS_DIR)/$(1).log"; \
	( $(3) ) > $(SIGNOFF_STEPS_DIR)/$(1).log 2>&1; status=$$?; echo $$status > $(SIGNOFF_STEPS_DIR)/$(1).status; \
	echo "signoff step $(1): exit $$status at $$(date -u +%H:%M:%S)"
endef

.PHONY: signoff-steps $(addprefix signoff-step-,$(SIGNOFF_STEPS))

signoff:
	@rm -rf $(SIGNOFF_STEPS_DIR) && mkdir -p $(SIGNOFF_STEPS_DIR)
	@$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) signoff-steps
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  result=$$(cat $(SIGNOFF_STEPS_DIR)/$$step.status 2>/dev/null || echo "no status"); \
	  verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_STEPS_DIR)/$$step.log 2>/dev/null | tail -1); \
	  printf '%-20s %-8s %s\n' $$step "$$result" "$$verdict"; \
	  [ "$$result" = 0 ] || status=1; \
	done; \
	exit $$status

signoff-steps: $(addprefix signoff-step-,$(SIGNOFF_STEPS))

signoff-step-final-ingress:
	$(call signoff_step,final-ingress,,$(MAKE) -j1 final-m2s_ingress THREADS=$(THREADS_m2s_ingress))
signoff-step-final-egress:
	$(call signoff_step,final-egress,,$(MAKE) -j1 final-m2s_egress THREADS=$(THREADS_m2s_egress))
signoff-step-signoff-ingress: signoff-step-final-ingress
	$(call signoff_step,signoff-ingress,final-ingress,signoff run signoff/m2s_ingress.toml $(SIGNOFF_FLAGS))
signoff-step-signoff-egress: signoff-step-final-egress
	$(call signoff_step,signoff-egress,final-egress,signoff run signoff/m2s_egress.toml $(SIGNOFF_FLAGS))
signoff-step-final-top: signoff-step-final-ingress signoff-step-final-egress
	$(call signoff_step,final-top,final-ingress final-egress,$(MAKE) -j1 final-m2s_port THREADS=$(THREADS_m2s_port))
signoff-step-eco-egress: signoff-step-signoff-egress
	$(call signoff_step,eco-egress,signoff-egress,$(MAKE) -j1 eco-rtl && \
	  $(MAKE) -j1 eco-m2s_egress THREADS=$(THREADS_eco_egress))
signoff-step-signoff-egress-eco: signoff-step-eco-egress
	$(call signoff_step,signoff-egress-eco,eco-egress,signoff run signoff/m2s_egress_eco.toml $(SIGNOFF_FLAGS))
signoff-step-signoff-top: signoff-step-final-top signoff-step-signoff-ingress signoff-step-signoff-egress
	$(call signoff_step,signoff-top,final-top,signoff run signoff/m2s_port.toml $(SIGNOFF_FLAGS))
signoff-step-eco-top: signoff-step-final-top signoff-step-eco-egress
	$(call signoff_step,eco-top,final-top eco-egress,$(MAKE) -j1 eco-m2s_port THREADS=$(THREADS_eco_port))
signoff-step-signoff-top-eco: signoff-step-eco-top signoff-step-signoff-ingress signoff-step-signoff-egress-eco
	$(call signoff_step,signoff-top-eco,eco-top,signoff run signoff/m2s_port_eco.toml $(SIGNOFF_FLAGS))
signoff-step-own-checks: signoff-step-final-top signoff-step-eco-top
	$(call signoff_step,own-checks,,$(MAKE) -j1 own-checks)

own-checks:
	@status=0; \
	$(MAKE) -k scan-shift SCAN_STAGE=8_final SCAN_TOP_DATABASE=$(FLOW_TOP)/7_final.odb || status=1; \
	$(MAKE) -k scan-shift-eco test-scan-shift-eco || status=1; \
	$(MAKE) -k test-scan-shift fourstate test-fourstate flat-timing flat-timing-eco test-flat-timing slvt-share \
	  test-slvt-share \
	  || status=1; \
	$(MAKE) -k check-floorplan-m2s_ingress check-floorplan-m2s_egress CHECK_STAGE=8_final || status=1; \
	$(MAKE) -k check-floorplan-m2s_port test-check-reservation TOP_CHECK_STAGE=7_final || status=1; \
	$(MAKE) -k test-check-floorplan test-check-utilization check-bumps || status=1; \
	$(MAKE) -k proof-mutants test-proof-mutants test-view-checks test-clock-tree-paths || status=1; \
	exit $$status
