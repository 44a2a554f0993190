# Own simulation checks, run from the repository's root: make -f scripts/checks.mk fourstate

FLOW_PART ?= $(abspath build/flow-part)
FLOW_TOP ?= $(abspath build/flow-top)
CHECKS_DIR := build/checks
SCAN_LEVELS := m2s_egress m2s_ingress

# Simulated database of each level; the chain report comes from the stitching stage
SCAN_STAGE ?= 5_stitch
SCAN_TOP_DATABASE ?= $(FLOW_TOP)/4_stitch.odb

.PHONY: bumps check-bumps test-check-bumps fourstate test-fourstate scan-shift test-scan-shift $(addprefix scan-shift-,$(SCAN_LEVELS)) scan-shift-m2s_port

# Four-state run of the RTL after reset
fourstate:
	tclsh scripts/fourstate/fourstate.tcl $(CHECKS_DIR)/fourstate

# The same run must fail on a register without its reset
test-fourstate:
	tclsh scripts/fourstate/fourstate.tcl $(CHECKS_DIR)/fourstate-fault tests/cases/fourstate_credit_merge_no_reset.sv

# Shift through every chain of each stitched level
scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS)) scan-shift-m2s_port

$(addprefix scan-shift-,$(SCAN_LEVELS)): scan-shift-%:
	tclsh scripts/scan_shift/scan_shift.tcl $* $(FLOW_PART)/$*/$(SCAN_STAGE).odb $(FLOW_PART)/$*/5_stitch.chains.rpt \
	  $(CHECKS_DIR)/scan_shift/$*

# The top's own chains, with the partitions as port-only stubs
scan-shift-m2s_port:
	tclsh scripts/scan_shift/scan_shift.tcl m2s_port $(SCAN_TOP_DATABASE) $(FLOW_TOP)/4_stitch.chains.rpt \
	  $(CHECKS_DIR)/scan_shift/m2s_port -partitions $(FLOW_PART)

# The shift must fail on the egress and on the top with two SI pins swapped
test-scan-shift:
	tclsh scripts/scan_shift/scan_shift.tcl m2s_egress $(FLOW_PART)/m2s_egress/$(SCAN_STAGE).odb \
	  $(FLOW_PART)/m2s_egress/5_stitch.chains.rpt $(CHECKS_DIR)/scan_shift/m2s_egress-swap -swap
	tclsh scripts/scan_shift/scan_shift.tcl m2s_port $(SCAN_TOP_DATABASE) $(FLOW_TOP)/4_stitch.chains.rpt \
	  $(CHECKS_DIR)/scan_shift/m2s_port-swap -partitions $(FLOW_PART) -swap

# Bump list of the top, generated from its outline
BUMPS_FILE ?= signoff/m2s_port.bumps.toml

bumps:
	tclsh scripts/bumps.tcl signoff/m2s_port.bumps.toml

# The bump list must match the outline
check-bumps:
	@mkdir -p build/checks/bumps
	@tclsh scripts/bumps.tcl build/checks/bumps/m2s_port.bumps.toml
	@if cmp -s build/checks/bumps/m2s_port.bumps.toml $(BUMPS_FILE); then \
	  echo "check-bumps: $(BUMPS_FILE) matches the outline"; \
	else \
	  echo "check-bumps: FAIL, $(BUMPS_FILE) does not match the outline, run make bumps"; exit 1; \
	fi

# The check must refuse the bump list of the outline at RTL freeze
test-check-bumps:
	@if $(MAKE) --no-print-directory check-bumps BUMPS_FILE=tests/cases/bumps_stale_outline.toml > /dev/null 2>&1; then \
	  echo "test-check-bumps: FAIL, the stale list was taken"; exit 1; \
	else \
	  echo "test-check-bumps: the stale list is refused"; \
	fi
