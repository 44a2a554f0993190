# Top level on the changed egress, from the repository's root, after the egress's ECO stage:
#   make -f flow/m2s_port/eco.mk eco-m2s_port
# The late change keeps the egress's outline, pins and pin order, so the top's routed database stands as it is. Its
# repair and final stages run again on a copy, with the changed egress's views for timing and its GDS in the merge.

REPOSITORY := $(abspath .)
FLOW_TOP ?= $(REPOSITORY)/build/flow-top
FLOW_PART ?= $(REPOSITORY)/build/flow-part
ECO_DIR ?= $(REPOSITORY)/build/flow-eco/m2s_egress
ECO_TOP ?= $(REPOSITORY)/build/flow-top-eco
ECO_PARTS ?= $(REPOSITORY)/build/flow-part-eco
THREADS ?= 4

.PHONY: eco-m2s_port

# The frozen ingress's views are kept as they are. The top was placed and routed on the frozen egress's abstract, so
# the changed one must be the same file.
eco-m2s_port:
	@test -f $(FLOW_TOP)/7_final.stamp -a -f $(FLOW_TOP)/6_route.stamp || \
	  { echo "eco: $(FLOW_TOP) has no routed and final top"; exit 1; }
	@test -f $(ECO_DIR)/8_final.stamp -a -f $(ECO_DIR)/8_final.gds || \
	  { echo "eco: $(ECO_DIR) has no changed egress (make -f flow/eco.mk eco-m2s_egress)"; exit 1; }
	mkdir -p $(ECO_PARTS) $(ECO_TOP)/logs
	ln -sfn $(FLOW_PART)/m2s_ingress $(ECO_PARTS)/m2s_ingress
	ln -sfn $(ECO_DIR) $(ECO_PARTS)/m2s_egress
	cp $(FLOW_TOP)/1_synth.v $(FLOW_TOP)/6_route.* $(ECO_TOP)/
	mkdir -p $(ECO_TOP)/views/underated
	cp -p $(FLOW_TOP)/views/m2s_ingress* $(ECO_TOP)/views/
	cp -p $(FLOW_TOP)/views/underated/m2s_ingress* $(ECO_TOP)/views/underated/
	$(MAKE) --no-print-directory -f flow/m2s_port/m2s_port.mk views-m2s_port FLOW_TOP=$(ECO_TOP) \
	  FLOW_PART=$(ECO_PARTS) VIEWS=$(ECO_TOP)/views THREADS=$(THREADS)
	cmp $(FLOW_TOP)/views/m2s_egress.lef $(ECO_TOP)/views/m2s_egress.lef || \
	  { echo "eco: the changed egress's abstract differs from the frozen one"; exit 1; }
	$(MAKE) --no-print-directory -f flow/m2s_port/m2s_port.mk final-m2s_port TOP_REPAIR_AFTER= FLOW_TOP=$(ECO_TOP) \
	  FLOW_PART=$(ECO_PARTS) VIEWS=$(ECO_TOP)/views THREADS=$(THREADS)
