# Top level flow through placement, from the repository's root (make -f flow/m2s_port/m2s_port.mk place-m2s_port)

REPOSITORY := $(abspath .)
FLOW_TOP := $(REPOSITORY)/build/flow-top
FLOW_PART := $(REPOSITORY)/build/flow-part
VIEWS ?= $(FLOW_TOP)/views

# Partition database that the views are written from: the routed one, whose parasitics lie beside it. With
# PARTITION_STAGE=4_place the top can start from placed partitions. The floorplan checks read the placed database.
PARTITION_STAGE ?= 8_final
CHECK_STAGE ?= 4_place
THREADS ?= 4

OPENROAD := openroad -exit -no_init -threads $(THREADS)
TOP_FLOW := flow/m2s_port
STAGE_ENVIRONMENT := REPOSITORY=$(REPOSITORY) STAGE_DIR=$(FLOW_TOP) VIEWS=$(VIEWS)
TOP_RTL := $(shell tclsh flow/common/rtl_files.tcl rtl m2s_port)
CORNERS := slow typical fast

# Yosys maps flops to DFFHQx4, which has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: views-m2s_port synth-m2s_port early-m2s_port floorplan-m2s_port pdn-m2s_port place-m2s_port \
	check-floorplan-m2s_port check-floorplan-m2s_ingress check-floorplan-m2s_egress test-check-floorplan

# Partition views, one OpenROAD session a corner
views-m2s_port: $(VIEWS)/m2s_ingress.lef $(VIEWS)/m2s_egress.lef

$(VIEWS)/%.lef: $(FLOW_PART)/%/$(PARTITION_STAGE).odb $(FLOW_PART)/%/$(PARTITION_STAGE).stamp $(TOP_FLOW)/abstract.tcl $(TOP_FLOW)/abstract.sdc $(TOP_FLOW)/views.tcl
	@mkdir -p $(FLOW_TOP)/logs
	for corner in $(CORNERS); do \
	  REPOSITORY=$(REPOSITORY) LEVEL=$* DB=$< CORNER=$$corner VIEWS=$(VIEWS) \
	    $(OPENROAD) $(TOP_FLOW)/abstract.tcl > $(FLOW_TOP)/logs/views_$*_$$corner.log 2>&1 || exit 1; \
	done

# Synthesis, with the partitions as black boxes
# ORFS runs to the Yosys netlist only, because its last synthesis step links the netlist in OpenROAD, which needs the
# partitions' LEF views, and the floorplan reads the netlist with those views anyway.
synth-m2s_port: $(FLOW_TOP)/1_synth.v

ORFS_RESULTS := $(FLOW_TOP)/orfs/results/asap7/m2s_port/base

$(FLOW_TOP)/1_synth.v: $(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_FLOW)/m2s_port.sdc
	@mkdir -p $(FLOW_TOP)/logs
	rm -rf $(FLOW_TOP)/orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(REPOSITORY)/$(TOP_FLOW)/config.mk \
	  REPOSITORY=$(REPOSITORY) WORK_HOME=$(FLOW_TOP)/orfs NUM_CORES=$(THREADS) \
	  RTL_FILES="$(abspath $(TOP_RTL))" DONT_USE_CELLS="$(DONT_USE)" $(ORFS_RESULTS)/1_2_yosys.v \
	  > $(FLOW_TOP)/logs/1_synth.log 2>&1
	cp $(FLOW_TOP)/orfs/reports/asap7/m2s_port/base/synth_stat.txt $(FLOW_TOP)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Constraints against the limits, on the netlist, since CI does not place the top
early-m2s_port: $(FLOW_TOP)/1_synth.v
	signoff run signoff/m2s_port.toml --early $<

# Floorplan, power grid and placement
floorplan-m2s_port: $(FLOW_TOP)/2_1_floorplan.odb
pdn-m2s_port: $(FLOW_TOP)/2_2_pdn.odb
place-m2s_port: $(FLOW_TOP)/3_place.odb

$(FLOW_TOP)/2_1_floorplan.odb: $(FLOW_TOP)/1_synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/settings.tcl \
  $(VIEWS)/m2s_ingress.lef $(VIEWS)/m2s_egress.lef
	$(STAGE_ENVIRONMENT) $(OPENROAD) $(TOP_FLOW)/floorplan.tcl > $(FLOW_TOP)/logs/2_1_floorplan.log 2>&1

$(FLOW_TOP)/2_2_pdn.odb: $(FLOW_TOP)/2_1_floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/settings.tcl
	$(STAGE_ENVIRONMENT) $(OPENROAD) $(TOP_FLOW)/pdn.tcl > $(FLOW_TOP)/logs/2_2_pdn.log 2>&1

$(FLOW_TOP)/3_place.odb: $(FLOW_TOP)/2_2_pdn.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/m2s_port.sdc
	$(STAGE_ENVIRONMENT) $(OPENROAD) $(TOP_FLOW)/place.tcl > $(FLOW_TOP)/logs/3_place.log 2>&1

# Floorplan and scan targets on each level's placed database
check-floorplan-m2s_port: $(FLOW_TOP)/3_place.odb
	LEVEL=m2s_port DB=$< SETTINGS=$(TOP_FLOW)/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl

# The partitions' placement script sets their routing layers.
check-floorplan-m2s_ingress check-floorplan-m2s_egress: check-floorplan-%: $(FLOW_PART)/%/$(CHECK_STAGE).odb
	LEVEL=$* DB=$< SETTINGS=flow/common/place.tcl $(OPENROAD) scripts/check_floorplan.tcl

# The check must refuse settings that route the ingress one layer too high
test-check-floorplan: $(FLOW_PART)/m2s_ingress/$(CHECK_STAGE).odb
	@mkdir -p $(FLOW_TOP)/logs
	@LEVEL=m2s_ingress DB=$< SETTINGS=tests/cases/check_floorplan_wrong_layer.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_TOP)/logs/test_check_floorplan.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "MISS the flow routes up to M7" $(FLOW_TOP)/logs/test_check_floorplan.log; then \
	  echo "test-check-floorplan: the wrong layer is refused"; \
	else \
	  echo "test-check-floorplan: FAIL, exit $$status, see $(FLOW_TOP)/logs/test_check_floorplan.log"; exit 1; \
	fi
