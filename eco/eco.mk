# B0 revision: patched RTL copy, bench and synthesis

B0_BUILD := $(BUILD)/b0
B0_CONFIG := signoff/linnet_htv_b0.toml
B0_VERILOG = $(abspath $(patsubst rtl/%,$(B0_BUILD)/rtl/%,$(RTL)))
A0_NETLIST ?= $(HTV_WORK)/results/asap7/linnet_htv/base/1_2_yosys.v
B0_NETLIST ?= $(HTV_WORK)/results/asap7/linnet_htv/b0/1_2_yosys.v

.PHONY: b0-rtl b0-unit b0-bench b0-synth b0-synth-check

# A0 RTL with the arbiter patch, and its design file
b0-rtl:
	rm -rf $(B0_BUILD)/rtl
	mkdir -p $(B0_BUILD)
	cp -r rtl $(B0_BUILD)/rtl
	patch -d $(B0_BUILD) -p1 --no-backup-if-mismatch < eco/b0_bank_arbiter.patch
	jq '.files |= map(sub("^rtl/"; "$(B0_BUILD)/rtl/"))' design.json > $(B0_BUILD)/design.json

# arbiter unit test
b0-unit: b0-rtl
	B0_RTL=$(B0_BUILD)/rtl sh tests/unit/b0/run.sh

# top-level bench on the B0 RTL
b0-bench: b0-rtl
	signoff run $(B0_CONFIG) --only design,bench -j $(JOBS) --out $(BUILD)/signoff/b0_bench

# B0 synthesis, the same flow as A0 in its own variant
b0-synth: b0-rtl
	$(MAKE) synth HTV_VARIANT=b0 VERILOG_FILES="$(B0_VERILOG)"

# A0 keeps the arbiter and the fill stall, and B0 adds only the arbiter's change
b0-synth-check: b0-synth
	A0_NETLIST=$(A0_NETLIST) B0_NETLIST=$(B0_NETLIST) yosys -q -c eco/b0_synth_check.tcl
