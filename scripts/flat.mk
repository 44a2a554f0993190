# Flat timing across the levels and the SLVT share of each level, from the repository's root:
#   make -f scripts/flat.mk flat-timing    (or make -j2 for two sessions at a time)

FLOW_PART ?= $(abspath build/flow-part)
FLOW_TOP ?= $(abspath build/flow-top)
THREADS ?= 4

# Flat timing
# Each level's final netlist and extracted parasitics. The egress's files serve all four instances.
FLAT_DIR ?= build/checks/flat
FLAT_SDC ?= flow/m2s_port/m2s_port.sdc
FLAT_TOP_NETLIST ?= $(FLOW_TOP)/7_final.v
FLAT_TOP_SPEF ?= $(FLOW_TOP)/7_final.spef
FLAT_INGRESS_NETLIST ?= $(FLOW_PART)/m2s_ingress/8_final.v
FLAT_INGRESS_SPEF ?= $(FLOW_PART)/m2s_ingress/8_final.spef
FLAT_EGRESS_NETLIST ?= $(FLOW_PART)/m2s_egress/8_final.v
FLAT_EGRESS_SPEF ?= $(FLOW_PART)/m2s_egress/8_final.spef
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast

# Loaded nets without extracted parasitics, in percent of all drivers
FLAT_UNANNOTATED_PERCENT ?= 0.5

# flat_session OUTPUT_DIR,MODE,CORNER,SDC,OTHER SETTINGS
flat_session = rm -rf $(1) && mkdir -p $(1) && \
	SIGNOFF_MODE=$(2) SIGNOFF_CORNER=$(3) FLAT_OUT=$(1) FLAT_SDC=$(4) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_INGRESS_NETLIST=$(FLAT_INGRESS_NETLIST) FLAT_INGRESS_SPEF=$(FLAT_INGRESS_SPEF) \
	FLAT_EGRESS_NETLIST=$(FLAT_EGRESS_NETLIST) FLAT_EGRESS_SPEF=$(FLAT_EGRESS_SPEF) $(5) \
	sta -no_init -no_splash -exit -threads $(THREADS) scripts/flat_timing/flat_timing.tcl > $(1).log 2>&1

SLVT_LEVELS := m2s_ingress m2s_egress m2s_port

.PHONY: flat-timing test-flat-timing $(addprefix flat-session-,$(FLAT_SESSIONS)) slvt-share test-slvt-share \
	$(addprefix slvt-share-,$(SLVT_LEVELS))

# One sta session for each mode and corner, then the verdict on all four
flat-timing: $(addprefix flat-session-,$(FLAT_SESSIONS))
	tclsh scripts/flat_timing/judge.tcl $(FLAT_DIR) $(FLAT_UNANNOTATED_PERCENT) $(FLAT_SESSIONS)

$(addprefix flat-session-,$(FLAT_SESSIONS)): flat-session-%:
	@echo "flat timing $*: log in $(FLAT_DIR)/$*.log"
	@$(call flat_session,$(FLAT_DIR)/$*,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_SDC)) || \
	  { grep -v "^Warning" $(FLAT_DIR)/$*.log | tail -5; exit 1; }

# The late change: the changed egress in all four placements, under the top of its ECO stage
FLAT_ECO_TOP ?= $(abspath build/flow-top-eco)
FLAT_ECO_EGRESS ?= $(abspath build/flow-eco/m2s_egress)
.PHONY: flat-timing-eco
flat-timing-eco:
	$(MAKE) --no-print-directory -f scripts/flat.mk flat-timing FLAT_DIR=$(FLAT_DIR)-eco FLOW_TOP=$(FLAT_ECO_TOP) \
	  FLAT_EGRESS_NETLIST=$(FLAT_ECO_EGRESS)/8_final.v FLAT_EGRESS_SPEF=$(FLAT_ECO_EGRESS)/8_final.spef THREADS=$(THREADS)

# The check must refuse a missing input, and the design timed at twice its clock rate
test-flat-timing:
	@mkdir -p $(FLAT_DIR)/test
	@$(call flat_session,$(FLAT_DIR)/test/missing,func,slow,$(FLAT_SDC),FLAT_TOP_SPEF=$(FLAT_DIR)/test/none.spef); \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "flat timing: missing FLAT_TOP_SPEF" $(FLAT_DIR)/test/missing.log; then \
	  echo "test-flat-timing: the missing SPEF is refused"; \
	else \
	  echo "test-flat-timing: FAIL, exit $$status, see $(FLAT_DIR)/test/missing.log"; exit 1; \
	fi
	@$(call flat_session,$(FLAT_DIR)/test/reference,func,slow,tests/cases/flat_timing_no_budget_reference.sdc); \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "calls at_mean_arrival 0 times" $(FLAT_DIR)/test/reference.log; then \
	  echo "test-flat-timing: budgets without a reference register are refused"; \
	else \
	  echo "test-flat-timing: FAIL, exit $$status, see $(FLAT_DIR)/test/reference.log"; exit 1; \
	fi
	@$(call flat_session,$(FLAT_DIR)/test/func_slow,func,slow,tests/cases/flat_timing_period_500.sdc) || \
	  { echo "test-flat-timing: FAIL, the session stopped, see $(FLAT_DIR)/test/func_slow.log"; exit 1; }
	@tclsh scripts/flat_timing/judge.tcl $(FLAT_DIR)/test $(FLAT_UNANNOTATED_PERCENT) func_slow \
	  > $(FLAT_DIR)/test/judge.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^MISS func_slow: setup slack" $(FLAT_DIR)/test/judge.log; then \
	  echo "test-flat-timing: the 500 ps clock is refused ($$(grep '^func_slow ' $(FLAT_DIR)/test/judge.log | head -1))"; \
	else \
	  echo "test-flat-timing: FAIL, exit $$status, see $(FLAT_DIR)/test/judge.log"; exit 1; \
	fi

# SLVT share of each level's latest stage database
SLVT_DIR := $(FLAT_DIR)/slvt
# The specification's limit, in percent of standard cells
SLVT_PERCENT ?= 28
# The final stage's database, or else the one of the highest stage number. Modification times don't tell the stage:
# a folder whose earlier stages were run again after its final stage gave the tree stage's database (I20).
newest_database = $(or $(wildcard $(1)/8_final.odb $(1)/7_final.odb),$(lastword $(sort $(wildcard $(1)/*.odb))))
SLVT_DATABASE_m2s_ingress ?= $(call newest_database,$(FLOW_PART)/m2s_ingress)
SLVT_DATABASE_m2s_egress ?= $(call newest_database,$(FLOW_PART)/m2s_egress)
SLVT_DATABASE_m2s_port ?= $(call newest_database,$(FLOW_TOP))

slvt-share: $(addprefix slvt-share-,$(SLVT_LEVELS))

$(addprefix slvt-share-,$(SLVT_LEVELS)): slvt-share-%:
	@mkdir -p $(SLVT_DIR)
	@echo "slvt share $*: $(or $(SLVT_DATABASE_$*),no database)"
	@SLVT_INPUT=$(or $(SLVT_DATABASE_$*),$(FLOW_PART)/$*/none.odb) SLVT_PERCENT=$(SLVT_PERCENT) \
	  openroad -exit -no_init -no_splash -threads 1 scripts/slvt_share.tcl > $(SLVT_DIR)/$*.log 2>&1; \
	status=$$?; \
	grep "^slvt share" $(SLVT_DIR)/$*.log; \
	exit $$status

# The check must refuse a netlist with 4 of its 9 cells in SLVT
test-slvt-share:
	@mkdir -p $(SLVT_DIR)
	@SLVT_INPUT=tests/cases/slvt_share_too_many_slvt.v SLVT_TOP=slvt_share_case SLVT_PERCENT=$(SLVT_PERCENT) \
	  openroad -exit -no_init -no_splash -threads 1 scripts/slvt_share.tcl > $(SLVT_DIR)/test.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^slvt share: MISS 44.4% SLVT" $(SLVT_DIR)/test.log; then \
	  echo "test-slvt-share: the netlist with 44.4% SLVT is refused"; \
	else \
	  echo "test-slvt-share: FAIL, exit $$status, see $(SLVT_DIR)/test.log"; exit 1; \
	fi
