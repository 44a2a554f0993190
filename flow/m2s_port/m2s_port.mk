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
	check-floorplan-m2s_port check-floorplan-m2s_ingress check-floorplan-m2s_egress test-check-floorplan \
	test-check-reservation test-check-utilization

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
  $(TOP_FLOW)/outline.tcl flow/m2s_ingress/outline.tcl flow/m2s_egress/outline.tcl \
  $(VIEWS)/m2s_ingress.lef $(VIEWS)/m2s_egress.lef
	$(STAGE_ENVIRONMENT) $(OPENROAD) $(TOP_FLOW)/floorplan.tcl > $(FLOW_TOP)/logs/2_1_floorplan.log 2>&1

$(FLOW_TOP)/2_2_pdn.odb: $(FLOW_TOP)/2_1_floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/settings.tcl
	$(STAGE_ENVIRONMENT) $(OPENROAD) $(TOP_FLOW)/pdn.tcl > $(FLOW_TOP)/logs/2_2_pdn.log 2>&1

$(FLOW_TOP)/3_place.odb: $(FLOW_TOP)/2_2_pdn.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/m2s_port.sdc
	$(STAGE_ENVIRONMENT) $(OPENROAD) $(TOP_FLOW)/place.tcl > $(FLOW_TOP)/logs/3_place.log 2>&1

# Floorplan and scan targets on each level's placed database
# TOP_CHECK_STAGE=7_final holds the routed top to the M7 reservation too.
TOP_CHECK_STAGE ?= 3_place
check-floorplan-m2s_port: $(FLOW_TOP)/$(TOP_CHECK_STAGE).odb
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

# The check must refuse bands that hold less than a third of the die's M7 tracks
test-check-reservation: $(FLOW_TOP)/$(TOP_CHECK_STAGE).odb
	@mkdir -p $(FLOW_TOP)/logs
	@LEVEL=m2s_port DB=$< SETTINGS=tests/cases/check_floorplan_reservation_short.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_TOP)/logs/test_check_reservation.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "MISS .* tracks .* fewer than a third" $(FLOW_TOP)/logs/test_check_reservation.log; then \
	  echo "test-check-reservation: the short reservation is refused"; \
	else \
	  echo "test-check-reservation: FAIL, exit $$status, see $(FLOW_TOP)/logs/test_check_reservation.log"; exit 1; \
	fi

# The check must refuse an ingress whose cells exceed its utilization target
test-check-utilization: $(FLOW_PART)/m2s_ingress/$(CHECK_STAGE).odb
	@mkdir -p build/checks/utilization
	@SOURCE_DB=$< LEVEL_DIR=build/checks/utilization $(OPENROAD) tests/cases/utilization_over_target.tcl \
	  > build/checks/utilization/make.log 2>&1
	@LEVEL=m2s_ingress DB=build/checks/utilization/4_place.odb SETTINGS=flow/common/place.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > build/checks/utilization/check.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "MISS utilization" build/checks/utilization/check.log; then \
	  echo "test-check-utilization: the over-full ingress is refused"; \
	else \
	  echo "test-check-utilization: FAIL, exit $$status, see build/checks/utilization/check.log"; exit 1; \
	fi

# Stages after placement
# Like the partitions' stages, each runs again only when the content of its inputs changed: its stamp holds their
# hash, which takes in the stage before through that stage's database or stamp.
.PHONY: stitch-m2s_port cts-m2s_port route-m2s_port repair-m2s_port final-m2s_port

# run_top_stage STAGE,INPUT FILES,COMMAND
define run_top_stage
	@mkdir -p $(FLOW_TOP)/logs
	@hash=$$(cat $(2) | sha256sum | cut -c1-16); \
	stamp=$(FLOW_TOP)/$(1).stamp; \
	if [ -f $(FLOW_TOP)/$(1).odb ] && [ "$$(cat $$stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "m2s_port $(1): inputs unchanged"; \
	else \
	  rm -f $$stamp; \
	  echo "m2s_port $(1): running, log in $(FLOW_TOP)/logs/$(1).log"; \
	  ( $(3) ) > $(FLOW_TOP)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_TOP)/logs/$(1).log; exit 1; }; \
	  echo $$hash > $$stamp; \
	fi
endef

# Reports of a stage in both modes, then its picture
top_reports = $(STAGE_ENVIRONMENT) STAGE=$(1) SIGNOFF_MODE=func $(OPENROAD) $(TOP_FLOW)/reports.tcl && \
	$(STAGE_ENVIRONMENT) STAGE=$(1) SIGNOFF_MODE=shift $(OPENROAD) $(TOP_FLOW)/reports.tcl && \
	LEVEL=m2s_port LEVEL_DIR=$(FLOW_TOP) REPOSITORY=$(REPOSITORY) STAGE=$(1) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/common/image.tcl && \
	cp $(FLOW_TOP)/m2s_port.png $(FLOW_TOP)/$(1).png
TOP_SCRIPTS := $(TOP_FLOW)/views.tcl $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/m2s_port.sdc $(TOP_FLOW)/reports.tcl

# Scan chains of the top's own flops
stitch-m2s_port: $(FLOW_TOP)/3_place.odb
	$(call run_top_stage,4_stitch,$(FLOW_TOP)/3_place.odb $(TOP_SCRIPTS) $(TOP_FLOW)/stitch.tcl,\
	  $(STAGE_ENVIRONMENT) $(OPENROAD) $(TOP_FLOW)/stitch.tcl && $(call top_reports,4_stitch))

# Clock trees for clk and aclk, balanced against the partitions' insertion delays, then timing repair
# The views are written with the abstracts, so they exist once the top is placed.
TOP_VIEW_FILES = $(foreach level,m2s_ingress m2s_egress,$(foreach corner,$(CORNERS),\
	$(VIEWS)/$(level)_$(corner).lib $(VIEWS)/$(level)_$(corner).insertion))
cts-m2s_port: stitch-m2s_port
	$(call run_top_stage,5_cts,$(FLOW_TOP)/4_stitch.stamp $(TOP_SCRIPTS) $(TOP_FLOW)/cts.tcl $(TOP_VIEW_FILES),\
	  $(STAGE_ENVIRONMENT) $(OPENROAD) $(TOP_FLOW)/cts.tcl && $(call top_reports,5_cts))

# Global and detailed routing clear of the M7 reservation, fill and parasitics
route-m2s_port: cts-m2s_port
	$(call run_top_stage,6_route,$(FLOW_TOP)/5_cts.stamp $(TOP_SCRIPTS) $(TOP_FLOW)/route.tcl flow/common/post_route.tcl,\
	  $(STAGE_ENVIRONMENT) $(OPENROAD) $(TOP_FLOW)/route.tcl && $(call top_reports,6_route))

# Repairs on the extracted wires of the routed top, with the partitions' present timing views
# The ECO stage of the top runs this stage on a copy of the routed top, with TOP_REPAIR_AFTER empty.
TOP_REPAIR_AFTER ?= route-m2s_port
repair-m2s_port: $(TOP_REPAIR_AFTER)
	$(call run_top_stage,6_repair,$(FLOW_TOP)/6_route.stamp $(TOP_SCRIPTS) $(TOP_FLOW)/repair.tcl \
	  flow/common/post_route.tcl $(TOP_VIEW_FILES),\
	  $(STAGE_ENVIRONMENT) $(OPENROAD) $(TOP_FLOW)/repair.tcl && $(call top_reports,6_repair))

# Final database, netlists and the GDS with the partitions' layouts merged in
# The GDS is streamed the way ORFS does it, with the layout tool's technology file naming its LEFs relative to the
# DEF's physical folder (build/ is a link). The partitions stand in the DEF as blocks, and their own GDS fills them
# in the merge. A partition without a routed GDS yet is left empty, and the log says so.
TOP_KIT_DIR := $(FLOW_HOME)/platforms/asap7
TOP_KIT_LEFS := $(TOP_KIT_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(TOP_KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TOP_KIT_GDS := $(TOP_KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
PARTITION_GDS := $(wildcard $(FLOW_PART)/m2s_ingress/8_final.gds $(FLOW_PART)/m2s_egress/8_final.gds)
EMPTY_PARTITIONS := $(filter-out $(patsubst $(FLOW_PART)/%/8_final.gds,%,$(PARTITION_GDS)),m2s_ingress m2s_egress)
TOP_FINAL_AFTER ?= repair-m2s_port
final-m2s_port: $(TOP_FINAL_AFTER)
	$(call run_top_stage,7_final,$(FLOW_TOP)/6_repair.stamp $(TOP_SCRIPTS) $(TOP_FLOW)/final.tcl flow/common/post_route.tcl flow/common/def_vias.tcl \
	  $(PARTITION_GDS),\
	  $(STAGE_ENVIRONMENT) $(OPENROAD) $(TOP_FLOW)/final.tcl && \
	  echo "partitions without a GDS: $(or $(EMPTY_PARTITIONS),none)" && \
	  top_dir=$$(cd $(FLOW_TOP) && pwd -P) && \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_KIT_DIR)/KLayout/asap7.lyt \
	    --output $$top_dir/klayout.lyt --lef-files $(TOP_KIT_LEFS) $$top_dir/views/m2s_ingress.lef \
	    $$top_dir/views/m2s_egress.lef --reference-dir $$top_dir && \
	  GDS_ALLOW_EMPTY='$(subst $(eval) ,|,fake.* $(EMPTY_PARTITIONS))' QT_QPA_PLATFORM=offscreen klayout -zz \
	    -rd design_name=m2s_port -rd in_def=$$top_dir/7_final.def -rd in_files="$(TOP_KIT_GDS) $(PARTITION_GDS)" \
	    -rd seal_file="" -rd out_file=$$top_dir/7_final.gds -rd tech_file=$$top_dir/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py && \
	  $(call top_reports,7_final))
