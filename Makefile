# Linnet-HTV build and checks
SHELL := /bin/bash
BUILD ?= build
SIGNOFF_CONFIG := signoff/linnet_htv.toml
RTL := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
SIM_MODELS := $(wildcard model/sram/*.sv) $(wildcard model/cells/*.sv)
JOBS ?= 8

.PHONY: all lint function ci early model signoff lanes5 xcheck clean

all: lint

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module linnet_htv $(RTL) $(SIM_MODELS)

# bench, design and lock checks
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/function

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

clean:
	rm -rf $(BUILD)/signoff $(BUILD)/orfs
