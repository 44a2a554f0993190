# Read-back of the hand-off views as a chip reads them, from the repository's root, after make handoff:
#   make readback                         (the frozen design's top)
#   make readback HANDOFF_CONFIG=eco      (the late change's top)
#   make readback READBACK_LEVEL=m2s_egress
# The LEF abstract is held to the level's final DEF and the M7 reservation, and the timing views, in a wrapper with
# the hand-off SDC and the chip's derate, to flat timing of the handed-over netlists and parasitics by port group.

READBACK_LEVEL ?= m2s_port
READBACK_HANDOFF ?= $(HANDOFF_DIR)
READBACK_DIR ?= build/readback/$(HANDOFF_CONFIG)/$(READBACK_LEVEL)
READBACK_SESSIONS ?= func_slow func_fast shift_slow shift_fast
READBACK_DEF ?= $(HANDOFF_SOURCE_$(READBACK_LEVEL)).def
READBACK_SETTINGS := flow/m2s_port/settings.tcl
READBACK_THREADS ?= 2

# The chip's derate on the views, as the integration notes state it
READBACK_DELAY_LATE ?= 1.08
READBACK_DELAY_EARLY ?= 0.90
READBACK_CHECK_LATE ?= 1.05
READBACK_CHECK_EARLY ?= 0.95
READBACK_INPUT_MARGIN ?= 0.12
# A view may be this much more optimistic than flat timing, in ps
READBACK_TOLERANCE ?= 2.0

readback_view = $(READBACK_HANDOFF)/$(READBACK_LEVEL)/$(READBACK_LEVEL)$(1)
READBACK_LEF ?= $(call readback_view,.lef)
READBACK_RESERVATION ?= $(if $(filter m2s_port,$(READBACK_LEVEL)),$(READBACK_HANDOFF)/m2s_port/m2s_port_reservation.def)

# Flat timing reads the handed-over netlists and parasitics of the level and, for the top, of its partitions
readback_netlist = $(READBACK_HANDOFF)/$(1)/$(1).v
readback_spef = $(READBACK_HANDOFF)/$(1)/$(1)_$(2).spef
READBACK_FLAT_LEVELS := $(if $(filter m2s_port,$(READBACK_LEVEL)),m2s_port m2s_ingress m2s_egress,$(READBACK_LEVEL))
READBACK_FLAT_INPUTS := $(foreach level,$(READBACK_FLAT_LEVELS),$(call readback_netlist,$(level)) \
	$(call readback_spef,$(level),slow) $(call readback_spef,$(level),fast))

.PHONY: readback readback-abstract readback-timing test-readback readback-always
.PRECIOUS: $(READBACK_DIR)/flat/%/groups.rpt $(READBACK_DIR)/view/%/groups.rpt

readback:
	@status=0; \
	$(MAKE) --no-print-directory readback-abstract || status=1; \
	$(MAKE) --no-print-directory readback-timing || status=1; \
	exit $$status

# Abstract against the final DEF and the reservation
readback-abstract: $(READBACK_LEF) $(READBACK_DEF) $(READBACK_RESERVATION) scripts/readback/abstract.py
	@mkdir -p $(READBACK_DIR)
	@python3 scripts/readback/abstract.py $(READBACK_LEVEL) $(READBACK_LEF) $(READBACK_DEF) $(READBACK_SETTINGS) \
	  $(READBACK_RESERVATION) > $(READBACK_DIR)/abstract.log 2>&1; \
	status=$$?; cat $(READBACK_DIR)/abstract.log; exit $$status

readback-timing: $(foreach session,$(READBACK_SESSIONS),$(READBACK_DIR)/view/$(session)/groups.rpt)
	tclsh scripts/readback/judge.tcl $(READBACK_LEVEL) $(READBACK_DIR) $(READBACK_TOLERANCE) $(READBACK_SESSIONS)

# Flat timing by port group, one mode and corner a session. The SDC is the level's own, as flat timing reads it.
# readback_flat OUTPUT_DIR,MODE,CORNER
readback_flat = rm -rf $(1) && mkdir -p $(1) && \
	READBACK_LEVEL=$(READBACK_LEVEL) SIGNOFF_MODE=$(2) SIGNOFF_CORNER=$(3) READBACK_OUT=$(1) \
	READBACK_SDC=flow/$(READBACK_LEVEL)/$(READBACK_LEVEL).sdc \
	READBACK_HANDOFF_SDC=$(call readback_view,_$(2).sdc) \
	READBACK_TOP_NETLIST=$(call readback_netlist,$(READBACK_LEVEL)) \
	READBACK_TOP_SPEF=$(call readback_spef,$(READBACK_LEVEL),$(3)) \
	READBACK_INGRESS_NETLIST=$(call readback_netlist,m2s_ingress) \
	READBACK_INGRESS_SPEF=$(call readback_spef,m2s_ingress,$(3)) \
	READBACK_EGRESS_NETLIST=$(call readback_netlist,m2s_egress) \
	READBACK_EGRESS_SPEF=$(call readback_spef,m2s_egress,$(3)) \
	sta -no_init -no_splash -exit -threads $(READBACK_THREADS) scripts/readback/flat_ports.tcl > $(1).log 2>&1

# The view in its wrapper, one mode and corner a session, counting the budgets from flat timing's reference register
# readback_wrapped OUTPUT_DIR,SESSION,LIBERTY,REFERENCE
readback_mode = $(word 1,$(subst _, ,$(1)))
readback_corner = $(word 2,$(subst _, ,$(1)))
readback_wrapped = rm -rf $(1) && mkdir -p $(1) && \
	READBACK_LEVEL=$(READBACK_LEVEL) SIGNOFF_MODE=$(call readback_mode,$(2)) \
	SIGNOFF_CORNER=$(call readback_corner,$(2)) READBACK_OUT=$(1) READBACK_LIBERTY=$(3) \
	READBACK_HANDOFF_SDC=$(call readback_view,_$(call readback_mode,$(2)).sdc) READBACK_REFERENCE=$(4) \
	READBACK_DELAY_LATE=$(READBACK_DELAY_LATE) READBACK_DELAY_EARLY=$(READBACK_DELAY_EARLY) \
	READBACK_CHECK_LATE=$(READBACK_CHECK_LATE) READBACK_CHECK_EARLY=$(READBACK_CHECK_EARLY) \
	READBACK_INPUT_MARGIN=$(READBACK_INPUT_MARGIN) \
	sta -no_init -no_splash -exit scripts/readback/view_ports.tcl > $(1).log 2>&1

$(READBACK_DIR)/flat/%/groups.rpt: $(READBACK_FLAT_INPUTS) $(call readback_view,_func.sdc) \
  $(call readback_view,_shift.sdc) flow/$(READBACK_LEVEL)/$(READBACK_LEVEL).sdc scripts/readback/flat_ports.tcl \
  scripts/readback/groups.tcl
	@echo "readback flat $*: log in $(READBACK_DIR)/flat/$*.log"
	@$(call readback_flat,$(READBACK_DIR)/flat/$*,$(call readback_mode,$*),$(call readback_corner,$*)) || \
	  { grep -v "^Warning" $(READBACK_DIR)/flat/$*.log | tail -5; rm -f $@; exit 1; }

# A view session takes a second, so it runs every time, with the derate of the command line.
readback_liberty = $(call readback_view,_$(call readback_corner,$(1)).lib)
$(READBACK_DIR)/view/%/groups.rpt: $(READBACK_DIR)/flat/%/groups.rpt $(call readback_view,_slow.lib) \
  $(call readback_view,_fast.lib) scripts/readback/view_ports.tcl scripts/readback/groups.tcl readback-always
	@echo "readback view $*: log in $(READBACK_DIR)/view/$*.log"
	@$(call readback_wrapped,$(READBACK_DIR)/view/$*,$*,$(call readback_liberty,$*),$(READBACK_DIR)/flat/$*/reference.rpt) || \
	  { grep -v "^Warning" $(READBACK_DIR)/view/$*.log | tail -5; rm -f $@; exit 1; }

# The check must refuse a pin moved by 0.1 um, an M7 obstruction inside a band (or on a partition), and a view
# written without the clock's insertion delay
READBACK_TEST_DIR := $(READBACK_DIR)/test
test-readback: $(READBACK_LEF) $(READBACK_DEF) $(READBACK_RESERVATION) $(call readback_view,_slow.lib) \
  $(READBACK_DIR)/flat/func_slow/groups.rpt
	@rm -rf $(READBACK_TEST_DIR) && mkdir -p $(READBACK_TEST_DIR)
	@python3 tests/cases/readback_abstract_faults.py $(READBACK_LEF) $(READBACK_SETTINGS) $(READBACK_TEST_DIR) \
	  > $(READBACK_TEST_DIR)/faults.log 2>&1 || { cat $(READBACK_TEST_DIR)/faults.log; exit 1; }
	@python3 scripts/readback/abstract.py $(READBACK_LEVEL) $(READBACK_TEST_DIR)/pin_moved.lef $(READBACK_DEF) \
	  $(READBACK_SETTINGS) $(READBACK_RESERVATION) > $(READBACK_TEST_DIR)/pin_moved.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^MISS pin .*match no DEF shape" $(READBACK_TEST_DIR)/pin_moved.log; then \
	  echo "test-readback: the moved pin is refused ($$(grep -m1 '^MISS pin' $(READBACK_TEST_DIR)/pin_moved.log))"; \
	else \
	  echo "test-readback: FAIL, exit $$status, see $(READBACK_TEST_DIR)/pin_moved.log"; exit 1; \
	fi
	@python3 scripts/readback/abstract.py $(READBACK_LEVEL) $(READBACK_TEST_DIR)/band_obstruction.lef $(READBACK_DEF) \
	  $(READBACK_SETTINGS) $(READBACK_RESERVATION) > $(READBACK_TEST_DIR)/band_obstruction.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -Eq "^MISS (obstruction on M7 .* lies in the band|the partition's LEF has [0-9]+ shapes on M7)" \
	    $(READBACK_TEST_DIR)/band_obstruction.log; then \
	  echo "test-readback: the M7 obstruction is refused ($$(grep -m1 '^MISS' $(READBACK_TEST_DIR)/band_obstruction.log))"; \
	else \
	  echo "test-readback: FAIL, exit $$status, see $(READBACK_TEST_DIR)/band_obstruction.log"; exit 1; \
	fi
	@tclsh tests/cases/readback_view_without_insertion.tcl $(call readback_view,_slow.lib) \
	  $(READBACK_TEST_DIR)/without_insertion_slow.lib > $(READBACK_TEST_DIR)/without_insertion.log 2>&1 || \
	  { cat $(READBACK_TEST_DIR)/without_insertion.log; exit 1; }
	@mkdir -p $(READBACK_TEST_DIR)/flat && cp -r $(READBACK_DIR)/flat/func_slow $(READBACK_TEST_DIR)/flat/
	@$(call readback_wrapped,$(READBACK_TEST_DIR)/view/func_slow,func_slow,$(READBACK_TEST_DIR)/without_insertion_slow.lib,$(READBACK_DIR)/flat/func_slow/reference.rpt) || \
	  { echo "test-readback: FAIL, the view session stopped, see $(READBACK_TEST_DIR)/view/func_slow.log"; exit 1; }
	@tclsh scripts/readback/judge.tcl $(READBACK_LEVEL) $(READBACK_TEST_DIR) $(READBACK_TOLERANCE) func_slow \
	  > $(READBACK_TEST_DIR)/judge.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^MISS func_slow: .* the view is .* more optimistic than flat timing" \
	    $(READBACK_TEST_DIR)/judge.log; then \
	  echo "test-readback: the view without insertion delay is refused" \
	    "($$(grep -c '^MISS func_slow' $(READBACK_TEST_DIR)/judge.log) misses, first: $$(grep -m1 '^MISS' $(READBACK_TEST_DIR)/judge.log | cut -c6-))"; \
	else \
	  echo "test-readback: FAIL, exit $$status, see $(READBACK_TEST_DIR)/judge.log"; exit 1; \
	fi
