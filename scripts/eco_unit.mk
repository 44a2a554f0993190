# Late change: unit test of the forced RwD grant, on egress_arbiter alone with the patches in eco/ applied

ECO_UNIT_BUILD ?= build/checks/eco_arbiter_unit
ECO_UNIT_CASE_BUILD ?= build/checks/eco_arbiter_unit_late_req
ECO_UNIT_THREADS ?= 3
ECO_UNIT_BENCH := tb/models/ICGx1_ASAP7_75t_L.sv tb/unit/egress_arbiter_force_tb.sv

.PHONY: eco-arbiter-unit test-eco-arbiter-unit

# Build and run in $(1), on the patched copy of rtl/ in $(1)/rtl-eco
define eco_unit_build
	verilator --binary --timing -j $(ECO_UNIT_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/100ps \
	  --top-module egress_arbiter_force_tb -Mdir $(1)/obj \
	  $(1)/rtl-eco/rtl/m2s_pkg.sv $(1)/rtl-eco/rtl/clock_gate.sv $(1)/rtl-eco/rtl/egress_arbiter.sv $(ECO_UNIT_BENCH) \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

eco-arbiter-unit:
	rm -rf $(ECO_UNIT_BUILD)
	mkdir -p $(ECO_UNIT_BUILD)
	$(MAKE) --no-print-directory -f scripts/eco.mk eco-rtl ECO_BUILD=$(ECO_UNIT_BUILD)/rtl-eco > $(ECO_UNIT_BUILD)/eco-rtl.log
	$(call eco_unit_build,$(ECO_UNIT_BUILD))
	@$(ECO_UNIT_BUILD)/obj/Vegress_arbiter_force_tb > $(ECO_UNIT_BUILD)/unit.log 2>&1; \
	status=$$?; \
	grep -v '^- ' $(ECO_UNIT_BUILD)/unit.log; \
	if [ $$status -eq 0 ] && grep -qx "UNIT PASS" $(ECO_UNIT_BUILD)/unit.log && ! grep -q "^ERROR" $(ECO_UNIT_BUILD)/unit.log; then \
	  echo "eco-arbiter-unit: pass"; \
	else \
	  echo "eco-arbiter-unit: FAIL, exit $$status, see $(ECO_UNIT_BUILD)/unit.log"; exit 1; \
	fi

# The unit test must fail on an arbiter in which a Req can take the position after a forced RwD's header. There the
# RwD's first data slot is counted as sent but never leaves.
test-eco-arbiter-unit:
	rm -rf $(ECO_UNIT_CASE_BUILD)
	mkdir -p $(ECO_UNIT_CASE_BUILD)
	$(MAKE) --no-print-directory -f scripts/eco.mk eco-rtl ECO_BUILD=$(ECO_UNIT_CASE_BUILD)/rtl-eco > $(ECO_UNIT_CASE_BUILD)/eco-rtl.log
	patch -d $(ECO_UNIT_CASE_BUILD)/rtl-eco -p1 --forward --no-backup-if-mismatch --reject-file=- \
	  < tests/cases/eco_arbiter_late_req_no_force.patch
	$(call eco_unit_build,$(ECO_UNIT_CASE_BUILD))
	@$(ECO_UNIT_CASE_BUILD)/obj/Vegress_arbiter_force_tb > $(ECO_UNIT_CASE_BUILD)/unit.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^UNIT FAIL" $(ECO_UNIT_CASE_BUILD)/unit.log \
	   && grep -q "^ERROR .*: header at flit [0-9]* position 1 while 4 data slots are owed" $(ECO_UNIT_CASE_BUILD)/unit.log; then \
	  echo "test-eco-arbiter-unit: the Req in the forced RwD's data position is reported"; \
	else \
	  echo "test-eco-arbiter-unit: FAIL, exit $$status, see $(ECO_UNIT_CASE_BUILD)/unit.log"; exit 1; \
	fi
