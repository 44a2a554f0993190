# Late change on the routed egress, run from the repository's root:
#   make -f scripts/eco.mk eco-rtl && make -f flow/eco.mk eco-m2s_egress
# The stage starts from a copy of the signed-off egress and writes build/flow-eco/m2s_egress/8_final.*, the file
# names of the frozen final stage, with 8_final.chains.rpt in place of the stitching stage's chain report. ECO_START
# may name another routed egress folder (a dry run on an older one).

ifndef FLOW_PART
include flow/Makefile.inc
endif

ECO_LEVEL := m2s_egress
ECO_RTL ?= $(or $(ECO_BUILD),build/rtl-eco)
ECO_START ?= $(FLOW_PART)/$(ECO_LEVEL)
ECO_DIR ?= $(REPOSITORY)/build/flow-eco/$(ECO_LEVEL)
ECO_SHARE_LIMIT ?= 3.0
ECO_SIGNOFF_REPORT ?= build/signoff/$(ECO_LEVEL)/report.json
ECO_TEST_LOG ?= build/checks/eco_share.log
eco_rtl_files = $(shell tclsh flow/common/rtl_files.tcl $(ECO_RTL)/rtl $(ECO_LEVEL))

.PHONY: eco-synth-m2s_egress eco-start-m2s_egress eco-m2s_egress test-eco-share

# eco_stage STAGE,INPUT FILES,COMMAND: run_stage of flow/Makefile.inc in the ECO folder
define eco_stage
	@mkdir -p $(ECO_DIR)/logs
	@hash=$$(cat $(2) | sha256sum | cut -c1-16); \
	stamp=$(ECO_DIR)/$(1).stamp; \
	if [ "$$(cat $$stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(ECO_LEVEL) eco $(1): inputs unchanged"; \
	else \
	  rm -f $$stamp; \
	  echo "$(ECO_LEVEL) eco $(1): running, log in $(ECO_DIR)/logs/$(1).log"; \
	  ( $(3) ) > $(ECO_DIR)/logs/$(1).log 2>&1 || { tail -20 $(ECO_DIR)/logs/$(1).log; exit 1; }; \
	  echo $$hash > $$stamp; \
	fi
endef

eco_environment = LEVEL=$(ECO_LEVEL) LEVEL_DIR=$(ECO_DIR) REPOSITORY=$(REPOSITORY)

# Synthesis of the patched RTL, with the frozen synthesis settings
eco-synth-m2s_egress:
	@test -f $(ECO_RTL)/rtl/egress_arbiter.sv || { echo "eco: no patched RTL in $(ECO_RTL) (make -f scripts/eco.mk eco-rtl)"; exit 1; }
	$(call eco_stage,1_synth,$(call eco_rtl_files) flow/$(ECO_LEVEL)/config.mk flow/partition_synth.mk,\
	  rm -rf $(ECO_DIR)/orfs && \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(REPOSITORY)/flow/$(ECO_LEVEL)/config.mk \
	    REPOSITORY=$(REPOSITORY) WORK_HOME=$(ECO_DIR)/orfs NUM_CORES=$(THREADS) \
	    RTL_FILES="$(abspath $(call eco_rtl_files))" DONT_USE_CELLS="$(DONT_USE)" synth && \
	  cp $(ECO_DIR)/orfs/results/asap7/$(ECO_LEVEL)/base/1_2_yosys.v $(ECO_DIR)/1_synth.v && \
	  cp $(ECO_DIR)/orfs/reports/asap7/$(ECO_LEVEL)/base/synth_stat.txt $(ECO_DIR)/1_synth_stat.txt)

# Start: the signed-off final database and parasitics, and the frozen synthesized netlist, copied
# The routed database only counts once its final stage has run after its clock tree, and its sign-off passed.
eco-start-m2s_egress:
	@test -f $(ECO_START)/8_final.stamp -a -f $(ECO_START)/7_route.stamp && \
	  ! test $(ECO_START)/8_final.stamp -ot $(ECO_START)/7_route.stamp && \
	  ! test $(ECO_START)/7_route.stamp -ot $(ECO_START)/6_cts.stamp || \
	  { echo "eco: $(ECO_START) has no final stage after its route and clock tree"; exit 1; }
	@test -z "$(ECO_SIGNOFF_REPORT)" || python3 -c "import hashlib, json, sys; \
	  report = json.load(open('$(ECO_SIGNOFF_REPORT)')); \
	  odb = hashlib.sha256(open('$(ECO_START)/8_final.odb', 'rb').read()).hexdigest(); \
	  judged = [digest for path, digest in report['inputs'].items() if path.endswith('/8_final.odb')]; \
	  sys.exit(0 if report['verdict'] == 'PASS' and judged == [odb] else \
	    'eco: $(ECO_SIGNOFF_REPORT) is not a passing sign-off of $(ECO_START)/8_final.odb')"
	@mkdir -p $(ECO_DIR)
	cp $(ECO_START)/8_final.odb $(ECO_DIR)/0_start.odb
	cp $(ECO_START)/8_final.spef $(ECO_DIR)/0_start.spef
	cp $(ECO_START)/1_synth.v $(ECO_DIR)/0_start_synth.v
	cp $(ECO_START)/8_final.v $(ECO_DIR)/0_start.v

# Edits, the routed change, its chain report, GDS and reports
ECO_LIBS = $(foreach group,AO OA SIMPLE INVBUF,$(foreach vt,LVT SLVT,$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
	$(foreach vt,LVT SLVT,$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))
eco-m2s_egress: eco-synth-m2s_egress eco-start-m2s_egress
	$(call eco_stage,8_final,$(ECO_DIR)/0_start.odb $(ECO_DIR)/0_start_synth.v $(ECO_DIR)/1_synth.v flow/common/setup.tcl \
	  flow/common/eco.tcl flow/common/post_route.tcl flow/common/chain_report.tcl flow/common/def_vias.tcl \
	  flow/eco/cone_diff.py flow/eco/netlist.py,\
	  python3 flow/eco/cone_diff.py $(ECO_DIR)/0_start_synth.v $(ECO_DIR)/1_synth.v $(ECO_LEVEL) $(ECO_DIR)/eco_edits.tcl \
	    --lef $(KIT_LEFS) --lib $(ECO_LIBS) && \
	  $(eco_environment) $(OPENROAD) flow/common/eco.tcl && \
	  $(eco_environment) STAGE=8_final $(OPENROAD) flow/common/chain_report.tcl && \
	  level_dir=$$(cd $(ECO_DIR) && pwd -P) && \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	    --output $$level_dir/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $$level_dir && \
	  GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(ECO_LEVEL) \
	    -rd in_def=$$level_dir/8_final.def -rd in_files="$(KIT_GDS)" -rd seal_file="" \
	    -rd out_file=$$level_dir/8_final.gds -rd tech_file=$$level_dir/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py && \
	  $(eco_environment) STAGE=8_final SIGNOFF_MODE=func $(OPENROAD) flow/common/reports.tcl && \
	  $(eco_environment) STAGE=8_final SIGNOFF_MODE=shift $(OPENROAD) flow/common/reports.tcl)
	python3 scripts/eco_share.py $(ECO_DIR)/0_start.v $(ECO_DIR)/8_final.v --limit $(ECO_SHARE_LIMIT)

# The share check on its test netlists: an unchanged copy passes, four changed cells of 19 and a cut-off netlist fail
test-eco-share:
	@mkdir -p $(dir $(ECO_TEST_LOG))
	python3 scripts/eco_share.py tests/cases/eco_share_frozen.v tests/cases/eco_share_frozen.v | grep -q "eco_share: PASS, 0 instances"
	python3 scripts/eco_share.py tests/cases/eco_share_frozen.v tests/cases/eco_share_too_many.v > $(ECO_TEST_LOG); \
	  test $$? -eq 1 && grep -q "eco_share: FAIL, 4 instances changed, 21.05%" $(ECO_TEST_LOG)
	python3 scripts/eco_share.py tests/cases/eco_share_frozen.v tests/cases/eco_share_truncated.v > $(ECO_TEST_LOG); \
	  test $$? -eq 1 && grep -q "eco_share: FAIL, .*no endmodule" $(ECO_TEST_LOG)
	@echo "test-eco-share: the share check refuses both bad inputs"
