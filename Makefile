# Linnet-HTV build and checks
SHELL := /bin/bash
BUILD ?= build
SIGNOFF_CONFIG := signoff/linnet_htv.toml
RTL := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
SIM_MODELS := $(wildcard model/sram/*.sv) $(wildcard model/cells/*.sv)
JOBS ?= 8
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: all lint function ci model signoff slvt lanes5 xcheck clean final-slvt signoff-a0 signoff-b0 signoff-a0-900 signoff-b0-900 scan-shift b0-views b0-check-views b0-final-slvt b0-scan-shift

all: lint

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module linnet_htv $(RTL) $(SIM_MODELS)

# bench, design and lock checks
function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(JOBS) --out $(BUILD)/signoff/function

# CI: function checks beside the flow through placement with its checks.
# The two run side by side from the shell, because ORFS's make does not take a parallel job server.
ci:
	@mkdir -p $(BUILD)
	$(MAKE) function > $(BUILD)/ci_function.log 2>&1 & function_job=$$!; \
	$(MAKE) ci-place; place_status=$$?; \
	wait $$function_job; function_status=$$?; \
	cat $(BUILD)/ci_function.log; \
	echo "function checks exit $$function_status, placement flow exit $$place_status"; \
	test $$function_status -eq 0 && test $$place_status -eq 0

# SLVT share of a netlist, by default the synthesized one
NETLIST ?= $(BUILD)/orfs/results/asap7/linnet_htv/base/1_2_yosys.v
slvt:
	python3 scripts/slvt_share.py $(NETLIST)

# Everything from a clean checkout: the function checks and own simulations of the RTL, the A0 flow
# to GDS with its views and the own checks of the final layout, the B0 ECO with the same, and the
# sign-off runs of both revisions at both grades. The RTL checks run beside the A0 flow and the A0
# checks beside the B0 ECO, because they need little memory. The sign-off runs come last, in two
# streams side by side (800 MHz and 900 MHz), and never beside a detailed route, which once ran the
# machine out of memory (runs/b0-eco.rst). Every step runs even when an earlier one fails, and the
# target fails if any did.
FINAL := $(BUILD)/orfs/results/asap7/linnet_htv/base
SIGNOFF_RTL := function lanes5 xcheck b0-aged
SIGNOFF_A0 := ci-place finish
SIGNOFF_A0_CHECKS := views check-views check-final final-slvt scan-shift
SIGNOFF_B0 := b0-eco b0-route-diff b0-views b0-check-views b0-final-slvt b0-scan-shift
SIGNOFF_RUNS := signoff-a0 signoff-b0
SIGNOFF_RUNS_900 := signoff-a0-900 signoff-b0-900
SIGNOFF_LOGS := $(BUILD)/make_signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.failed; \
	run_steps() { for step in "$$@"; do \
	  echo "make signoff: $$step started $$(date -u +%H:%M)"; \
	  $(MAKE) $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1 || touch $(SIGNOFF_LOGS)/$$step.failed; \
	  echo "make signoff: $$step ended $$(date -u +%H:%M)"; \
	done; }; \
	run_steps $(SIGNOFF_RTL) & rtl_job=$$!; \
	run_steps $(SIGNOFF_A0); \
	run_steps $(SIGNOFF_A0_CHECKS) & checks_job=$$!; \
	run_steps $(SIGNOFF_B0); \
	wait $$rtl_job $$checks_job; \
	run_steps $(SIGNOFF_RUNS) & runs_job=$$!; \
	run_steps $(SIGNOFF_RUNS_900); \
	wait $$runs_job; \
	failed=$$(cd $(SIGNOFF_LOGS) && ls *.failed 2>/dev/null | sed 's/\.failed$$//' | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "make signoff: failed steps: $$failed(logs in $(SIGNOFF_LOGS))"; exit 1; fi; \
	echo "make signoff: every step passed"

final-slvt:
	python3 scripts/slvt_share.py $(FINAL)/6_final.v

b0-views:
	$(MAKE) views HTV_VARIANT=b0

b0-check-views:
	$(MAKE) check-views HTV_VARIANT=b0

b0-final-slvt:
	python3 scripts/slvt_share.py $(BUILD)/orfs/results/asap7/linnet_htv/b0/6_final.v

b0-scan-shift:
	bash tests/scan/run.sh $(BUILD)/orfs/results/asap7/linnet_htv/b0/6_final.v

signoff-a0:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --record --out $(BUILD)/signoff/linnet_htv

signoff-b0:
	signoff run signoff/linnet_htv_b0.toml -j $(JOBS) --record --out $(BUILD)/signoff/linnet_htv_b0

signoff-a0-900:
	signoff run signoff/linnet_htv_900.toml -j $(JOBS) --record --out $(BUILD)/signoff/linnet_htv_900

signoff-b0-900:
	signoff run signoff/linnet_htv_b0_900.toml -j $(JOBS) --record --out $(BUILD)/signoff/linnet_htv_b0_900

# scan shift through every chain, and a copy with one broken chain that must fail
scan-shift: NETLIST = $(BUILD)/orfs/results/asap7/linnet_htv/base/6_final.v
scan-shift:
	bash tests/scan/run.sh $(NETLIST)

# protocol models, outside CI
model:
	bash model/protocol/run.sh

# five-lane latency simulation
lanes5:
	bash tests/lanes5/run.sh

# four-state reset simulation
xcheck:
	bash tests/xcheck/run.sh

-include flow/flow.mk
-include eco/eco.mk

clean:
	rm -rf $(BUILD)/signoff $(BUILD)/orfs
