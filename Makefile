# Linnet-HTV build and checks
SHELL := /bin/bash
BUILD ?= build
SIGNOFF_CONFIG := signoff/linnet_htv.toml
RTL := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
SIM_MODELS := $(wildcard model/sram/*.sv) $(wildcard model/cells/*.sv)
JOBS ?= 8
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: all lint function ci model signoff slvt lanes5 xcheck clean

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

# everything that exists so far, then the complete sign-off run
signoff: ci lanes5 xcheck slvt
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS)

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
