# Hand-off views of every level, from the repository's root, once the final databases are built:
#   make handoff                         (the frozen design, from build/flow-part and build/flow-top)
#   make handoff HANDOFF_CONFIG=eco      (the changed egress and the top rebuilt on it, from build/flow-eco)

REPOSITORY ?= $(abspath .)
FLOW_PART ?= $(abspath build/flow-part)
FLOW_TOP ?= $(abspath build/flow-top)
THREADS ?= 4

# Configuration and its build folders
# The ECO changes only the egress, so the ingress comes from the frozen build in both. Each folder can be given on
# the command line.
HANDOFF_CONFIG ?= frozen
ifeq ($(HANDOFF_CONFIG),eco)
HANDOFF_EGRESS ?= $(abspath build/flow-eco/m2s_egress)
HANDOFF_TOP ?= $(abspath build/flow-top-eco)
HANDOFF_CHAINS_m2s_egress ?= $(FLOW_PART)/m2s_egress/5_stitch.chains.rpt
# The top of the ECO keeps the frozen top's floorplan and has no floorplan stage of its own, so the reservation comes
# from the frozen top. The top abstract checks it against the ECO top's database.
HANDOFF_RESERVATION ?= $(FLOW_TOP)/m2s_port_reservation.def
# Its top's own chains are the frozen top's too: the repair and final stages that it runs again add no flop.
HANDOFF_CHAINS_m2s_port ?= $(FLOW_TOP)/4_stitch.chains.rpt
endif
HANDOFF_INGRESS ?= $(FLOW_PART)/m2s_ingress
HANDOFF_EGRESS ?= $(FLOW_PART)/m2s_egress
HANDOFF_TOP ?= $(FLOW_TOP)
# The partitions' views without derates: the top's flow writes their setup and hold values with the derates
HANDOFF_VIEWS ?= $(HANDOFF_TOP)/views/underated
HANDOFF_RESERVATION ?= $(HANDOFF_TOP)/m2s_port_reservation.def
HANDOFF_DIR ?= build/handoff/$(HANDOFF_CONFIG)
HANDOFF_LOGS ?= build/handoff/logs/$(HANDOFF_CONFIG)

HANDOFF_OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)
HANDOFF_LEVELS := m2s_ingress m2s_egress m2s_port
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Final stage of each level, without its extension
HANDOFF_SOURCE_m2s_ingress := $(HANDOFF_INGRESS)/8_final
HANDOFF_SOURCE_m2s_egress := $(HANDOFF_EGRESS)/8_final
HANDOFF_SOURCE_m2s_port := $(HANDOFF_TOP)/7_final

# Chain report of each level's stitching stage. The ECO has no stitching stage of its own, so its egress takes the
# report of the frozen egress that the ECO starts from.
HANDOFF_CHAINS_m2s_ingress ?= $(HANDOFF_INGRESS)/5_stitch.chains.rpt
HANDOFF_CHAINS_m2s_egress ?= $(HANDOFF_EGRESS)/5_stitch.chains.rpt
HANDOFF_CHAINS_m2s_port ?= $(HANDOFF_TOP)/4_stitch.chains.rpt

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .v _power.v .lef $(HANDOFF_CORNERS:%=_%.lib) \
	$(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc) _chains.rpt)
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))) \
	$(HANDOFF_DIR)/m2s_port/m2s_port_reservation.def $(HANDOFF_DIR)/partition_ports.csv

.PHONY: handoff test-handoff

handoff: $(HANDOFF_FILES)
	@cd $(HANDOFF_DIR) && { \
	  echo "configuration $(HANDOFF_CONFIG)"; \
	  $(foreach level,$(HANDOFF_LEVELS),echo "source $(level) $(HANDOFF_SOURCE_$(level))";) \
	  echo "source views $(HANDOFF_VIEWS)"; \
	  find . -type f ! -name manifest.txt | sort | xargs sha256sum; \
	} > manifest.txt
	@cd $(HANDOFF_DIR) && find . -type f | sort | xargs ls -l | awk '{printf "%12d  %s\n", $$5, $$9}'

# Layout, netlists, parasitics and scan chains of every level, copied
# The kit has one extraction rule deck (rcx_patterns.rules, a single corner), so the final SPEF serves every corner
# and the three copies are the same.
define handoff_copies
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_SOURCE_$(1)).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_SOURCE_$(1)).v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_power.v: $(HANDOFF_SOURCE_$(1))_power.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(HANDOFF_SOURCE_$(1)).spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_chains.rpt: $(HANDOFF_CHAINS_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

# Constraints by mode, written back from a session that read the level's SDC in that mode
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_SOURCE_$(1)).odb $(HANDOFF_SOURCE_$(1)).spef flow/$(1)/$(1).sdc \
  scripts/handoff/write_constraints.tcl \
  $(if $(filter m2s_port,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/m2s_ingress_$(corner).lib \
    $(HANDOFF_VIEWS)/m2s_egress_$(corner).lib))
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "handoff: $$(@F), log in $(HANDOFF_LOGS)/$$(@F).log"
	@REPOSITORY=$(REPOSITORY) LEVEL=$(1) SOURCE=$(HANDOFF_SOURCE_$(1)) VIEWS=$(HANDOFF_VIEWS) SIGNOFF_MODE=$$* \
	  OUTPUT=$$(abspath $$@) $(HANDOFF_OPENROAD) scripts/handoff/write_constraints.tcl > $(HANDOFF_LOGS)/$$(@F).log 2>&1 \
	  || { rm -f $$@; grep -v "^\[WARNING" $(HANDOFF_LOGS)/$$(@F).log | tail -5; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(level))))

# Partition abstracts and timing views, as write_timing_model wrote them in the top's flow (without derates)
# A view older than its partition's final database was written from an earlier one, and is refused.
define handoff_partition_views
$(addprefix $(HANDOFF_DIR)/$(1)/$(1),.lef $(HANDOFF_CORNERS:%=_%.lib)): $(HANDOFF_DIR)/$(1)/$(1)%: \
  $(HANDOFF_VIEWS)/$(1)% $(HANDOFF_SOURCE_$(1)).odb
	@mkdir -p $$(@D)
	@test $$< -nt $(HANDOFF_SOURCE_$(1)).odb || { echo "handoff: $$< is older than $(HANDOFF_SOURCE_$(1)).odb"; exit 1; }
	cp $$< $$@
endef
$(foreach level,m2s_ingress m2s_egress,$(eval $(call handoff_partition_views,$(level))))

# Top abstract, with the M7 reservation open, and the reservation itself once the abstract has matched it
$(HANDOFF_DIR)/m2s_port/m2s_port.lef: $(HANDOFF_SOURCE_m2s_port).odb $(HANDOFF_RESERVATION) \
  scripts/handoff/top_abstract.tcl flow/m2s_port/settings.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "handoff: $(@F), log in $(HANDOFF_LOGS)/$(@F).log"
	@REPOSITORY=$(REPOSITORY) SOURCE=$(HANDOFF_SOURCE_m2s_port) RESERVATION=$(HANDOFF_RESERVATION) \
	  OUTPUT=$(abspath $@) $(HANDOFF_OPENROAD) scripts/handoff/top_abstract.tcl > $(HANDOFF_LOGS)/$(@F).log 2>&1 \
	  || { rm -f $@; tail -5 $(HANDOFF_LOGS)/$(@F).log; exit 1; }

$(HANDOFF_DIR)/m2s_port/m2s_port_reservation.def: $(HANDOFF_RESERVATION) \
  $(HANDOFF_DIR)/m2s_port/m2s_port.lef
	cp $< $@

# Top timing views, one OpenROAD session a corner
$(HANDOFF_DIR)/m2s_port/m2s_port_%.lib: $(HANDOFF_SOURCE_m2s_port).odb $(HANDOFF_SOURCE_m2s_port).spef \
  $(HANDOFF_VIEWS)/m2s_ingress_%.lib $(HANDOFF_VIEWS)/m2s_egress_%.lib scripts/handoff/top_timing.tcl \
  scripts/handoff/top_timing.sdc scripts/handoff/clock_tree_paths.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "handoff: $(@F), log in $(HANDOFF_LOGS)/$(@F).log"
	@REPOSITORY=$(REPOSITORY) SOURCE=$(HANDOFF_SOURCE_m2s_port) VIEWS=$(HANDOFF_VIEWS) CORNER=$* OUTPUT=$(abspath $@) \
	  $(HANDOFF_OPENROAD) scripts/handoff/top_timing.tcl > $(HANDOFF_LOGS)/$(@F).log 2>&1 \
	  || { rm -f $@; grep -v "^\[WARNING" $(HANDOFF_LOGS)/$(@F).log | tail -5; exit 1; }

# Partition ports: edge, layer, position, order and func budget
$(HANDOFF_DIR)/partition_ports.csv: $(HANDOFF_SOURCE_m2s_ingress).odb $(HANDOFF_SOURCE_m2s_egress).odb \
  signoff/m2s_ingress.toml signoff/m2s_egress.toml signoff/m2s_ingress.limits.toml signoff/m2s_egress.limits.toml \
  scripts/handoff/interface_table.py
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@openroad -python -exit -no_init scripts/handoff/interface_table.py $@ \
	  m2s_ingress $(HANDOFF_SOURCE_m2s_ingress).odb signoff/m2s_ingress.toml \
	  m2s_egress $(HANDOFF_SOURCE_m2s_egress).odb signoff/m2s_egress.toml > $(HANDOFF_LOGS)/$(@F).log 2>&1 \
	  || { rm -f $@; tail -5 $(HANDOFF_LOGS)/$(@F).log; exit 1; }
	@grep "^interface table" $(HANDOFF_LOGS)/$(@F).log

# The top abstract must refuse a reservation view from another floorplan, and the port table an egress whose lane
# inputs have no budget
test-handoff: $(HANDOFF_SOURCE_m2s_port).odb $(HANDOFF_SOURCE_m2s_egress).odb
	@mkdir -p $(HANDOFF_LOGS)
	@REPOSITORY=$(REPOSITORY) SOURCE=$(HANDOFF_SOURCE_m2s_port) RESERVATION=tests/cases/handoff_reservation_shifted.def \
	  OUTPUT=$(abspath $(HANDOFF_LOGS))/reservation_shifted.lef $(HANDOFF_OPENROAD) scripts/handoff/top_abstract.tcl \
	  > $(HANDOFF_LOGS)/test_reservation.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "differ.* from the database's" $(HANDOFF_LOGS)/test_reservation.log; then \
	  echo "test-handoff: the other floorplan's reservation is refused"; \
	else \
	  echo "test-handoff: FAIL, exit $$status, see $(HANDOFF_LOGS)/test_reservation.log"; exit 1; \
	fi
	@openroad -python -exit -no_init scripts/handoff/interface_table.py \
	  $(abspath $(HANDOFF_LOGS))/budgets_without_lanes.csv \
	  m2s_egress $(HANDOFF_SOURCE_m2s_egress).odb tests/cases/handoff_budgets_without_lanes.toml \
	  > $(HANDOFF_LOGS)/test_budgets.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "ports of m2s_egress have no func budget" $(HANDOFF_LOGS)/test_budgets.log; then \
	  echo "test-handoff: the lane inputs without a budget are refused"; \
	else \
	  echo "test-handoff: FAIL, exit $$status, see $(HANDOFF_LOGS)/test_budgets.log"; exit 1; \
	fi
