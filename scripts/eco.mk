# Late change: the frozen RTL with the patches in eco/ applied, in a copy

ECO_BUILD ?= build/rtl-eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SIGNOFF_OUT ?= build/signoff/eco-bench

.PHONY: eco-rtl eco-bench eco-lint

# Patched copy of rtl/, with the design description and the top's sign-off configuration pointed at it
eco-rtl:
	rm -rf $(ECO_BUILD)
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/rtl
	for patch_file in $(ECO_PATCHES); do \
	  patch -d $(ECO_BUILD) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch_file || exit 1; \
	done
	python3 -c "import json, sys; \
	  design = json.load(open('design.json')); \
	  design['files'] = [('$(ECO_BUILD)/' + f) if f.startswith('rtl/') else f for f in design['files']]; \
	  json.dump(design, open('$(ECO_BUILD)/design.json', 'w'), indent=2)"
	python3 -c "import json; \
	  design = json.load(open('designs/m2s_egress.json')); \
	  design['files'] = [('$(ECO_BUILD)/' + f) if f.startswith('rtl/') else f for f in design['files']]; \
	  design['bench']['files'] = [('$(ECO_BUILD)/' + f) if f.startswith('rtl/') else f for f in design['bench']['files']]; \
	  json.dump(design, open('$(ECO_BUILD)/m2s_egress.json', 'w'), indent=2)"
	sed -e 's|^design = "design.json"|design = "$(ECO_BUILD)/design.json"|' signoff/m2s_port.toml > $(ECO_BUILD)/m2s_port_eco.toml
	grep -q '^design = "$(ECO_BUILD)/design.json"' $(ECO_BUILD)/m2s_port_eco.toml
	@echo "eco-rtl: $(words $(ECO_PATCHES)) patch(es) applied in $(ECO_BUILD)"

# Lint of the patched RTL, with the same waivers as the frozen RTL's
eco-lint: eco-rtl
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module m2s_port \
	  $$(python3 -c "import json; print(' '.join(json.load(open('$(ECO_BUILD)/design.json'))['files']))") $(SIM_MODELS)

# The bench, every run of it, on the patched RTL
eco-bench: eco-rtl
	signoff run $(ECO_BUILD)/m2s_port_eco.toml --only design,bench --out $(ECO_SIGNOFF_OUT)

# The bench's RwD wait check must fail on an arbiter that grants one header a cycle, where Req starves RwD. The 256-byte
# run covers the other egress flit mode, since the first run stops in 68-byte mode.
# Only rwd_wait runs, because on this arbiter the arbitration run stops first on its own check of RwD position 0.
WAIT_CASE_BUILD ?= build/checks/rwd_wait_one_header
WAIT_CASE_OUT ?= build/signoff/test-rwd-wait

.PHONY: test-rwd-wait
test-rwd-wait:
	rm -rf $(WAIT_CASE_BUILD)
	mkdir -p $(WAIT_CASE_BUILD)
	cp -r rtl $(WAIT_CASE_BUILD)/rtl
	patch -d $(WAIT_CASE_BUILD) -p1 --forward --no-backup-if-mismatch --reject-file=- < tests/cases/egress_arbiter_one_header.patch
	python3 -c "import json; \
	  design = json.load(open('design.json')); \
	  design['files'] = [('$(WAIT_CASE_BUILD)/' + f) if f.startswith('rtl/') else f for f in design['files']]; \
	  design['bench']['plusargs'] = ['+test=rwd_wait', '+test=rwd_wait +flits=256']; \
	  json.dump(design, open('$(WAIT_CASE_BUILD)/design.json', 'w'), indent=2)"
	sed -e 's|^design = "design.json"|design = "$(WAIT_CASE_BUILD)/design.json"|' signoff/m2s_port.toml > $(WAIT_CASE_BUILD)/m2s_port.toml
	@signoff run $(WAIT_CASE_BUILD)/m2s_port.toml --only design,bench --out $(WAIT_CASE_OUT) > $(WAIT_CASE_BUILD)/signoff.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "a ready RwD passed over in 16 flits" "$(WAIT_CASE_OUT)/bench/run.test=rwd_wait.log" && \
	  grep -q "a ready RwD passed over in 16 flits" "$(WAIT_CASE_OUT)/bench/run.test=rwd_wait,flits=256.log"; then \
	  echo "test-rwd-wait: the starved RwD is reported in both flit modes"; \
	else \
	  echo "test-rwd-wait: FAIL, exit $$status, see $(WAIT_CASE_BUILD)/signoff.log"; exit 1; \
	fi
