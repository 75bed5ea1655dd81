# B0 revision: patched RTL copy, bench and synthesis

B0_BUILD := $(BUILD)/b0
B0_CONFIG := signoff/linnet_htv_b0.toml
B0_VERILOG = $(abspath $(patsubst rtl/%,$(B0_BUILD)/rtl/%,$(RTL)))
A0_NETLIST ?= $(HTV_WORK)/results/asap7/linnet_htv/base/1_2_yosys.v
B0_NETLIST ?= $(HTV_WORK)/results/asap7/linnet_htv/b0/1_2_yosys.v

.PHONY: b0-rtl b0-unit b0-bench b0-aged b0-synth b0-synth-check b0-eco b0-route b0-hold b0-slew-swap b0-route-diff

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

# top-level bench at four data lanes, which must reach the aged grant on two banks, and at five,
# where the aged fill must also win against a waiting lookup
b0-aged: b0-rtl
	BUILD_DIR=$(BUILD)/aged sh tests/aged/run.sh
	BUILD_DIR=$(BUILD)/aged/lanes5 sh tests/aged/run.sh --lanes 5

# B0 synthesis, the same flow as A0 in its own variant
b0-synth: b0-rtl
	$(MAKE) synth HTV_VARIANT=b0 VERILOG_FILES="$(B0_VERILOG)"

# both netlists keep the arbiter as a module with registered grants, and B0 adds only the age counters
b0-synth-check: b0-synth
	A0_NETLIST=$(A0_NETLIST) B0_NETLIST=$(B0_NETLIST) yosys -q -c eco/b0_synth_check.tcl

# B0 arbiter on the routed A0 database, then the final report and GDS of the b0 variant
A0_RESULTS = $(HTV_WORK)/results/asap7/linnet_htv/base
B0_RESULTS = $(HTV_WORK)/results/asap7/linnet_htv/b0
B0_ECO_START ?= $(A0_RESULTS)/6_final.odb
B0_ECO_SDC ?= $(A0_RESULTS)/6_final.sdc
B0_ECO_CHAINS ?= $(A0_RESULTS)/linnet_htv.scan_chains

# Trials stop early with HTV_ECO_STOP=place or global_route, and then skip the report and GDS.
B0_ECO_RUN = $(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/eco/b0_eco.tcl \
  HTV_ECO_START=$(abspath $(B0_ECO_START)) HTV_ECO_SDC=$(abspath $(B0_ECO_SDC)) \
  HTV_ECO_A0_ODB=$(A0_RESULTS)/1_synth.odb HTV_ECO_A0_NETLIST=$(A0_NETLIST) \
  HTV_ECO_B0_ODB=$(B0_RESULTS)/1_synth.odb HTV_ECO_B0_NETLIST=$(B0_NETLIST) \
  HTV_ECO_A0_CHAINS=$(abspath $(B0_ECO_CHAINS))

# When the held route fails, the ECO runs again and routes as release 1.1 did, so that B0 is still
# built and signed off. Its clock wires then differ from A0's, and make b0-route-diff fails.
# B0_ROUTE=open skips the held route and routes so at once.
B0_OPEN_ROUTE = $(B0_RESULTS)/6_0_eco_open_route.txt
B0_ROUTE ?= held
b0-eco: HTV_VARIANT = b0
b0-eco: b0-synth
	rm -f $(B0_OPEN_ROUTE)
ifeq ($(B0_ROUTE),open)
	echo "B0: routed without the clock lock, as asked by B0_ROUTE=open" | tee $(B0_OPEN_ROUTE)
	$(B0_ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco_open HTV_ECO_ROUTE=open
else
	$(B0_ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco
endif
ifeq ($(HTV_ECO_STOP),)
	if [ ! -e $(B0_OPEN_ROUTE) ] && ! $(MAKE) -C $(HTV_TOP) b0-route HTV_VARIANT=b0; then \
	  echo "B0: the held route failed, so B0 is routed without the clock lock" | tee $(B0_OPEN_ROUTE); \
	  $(B0_ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco_open HTV_ECO_ROUTE=open; \
	fi
	$(MAKE) -C $(HTV_TOP) b0-hold HTV_VARIANT=b0
	$(MAKE) -C $(HTV_TOP) b0-slew-swap HTV_VARIANT=b0
	cp $(B0_ECO_SDC) $(B0_RESULTS)/6_1_fill.sdc
	$(HTV_ORFS) do-6_report do-gds
endif

# Detailed route of the changed nets with every other net held (eco/b0_route_held.tcl), their wires
# moved into the patched DEF (eco/splice_routes.py), and the routed database read back from it
b0-route: HTV_VARIANT = b0
b0-route:
	$(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/eco/b0_route_held.tcl RUN_LOG_NAME_STEM=6_0_eco_held
	python3 eco/splice_routes.py $(B0_RESULTS)/6_0_eco_global_route.def $(B0_RESULTS)/6_0_eco_held.def \
	  $(B0_RESULTS)/6_0_eco_route.def
	$(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/eco/b0_route_final.tcl RUN_LOG_NAME_STEM=6_0_eco_final

# Hold on the extraction of the routed B0 database: the inputs that the fast corner alone reads
# under 3 ps get delays (eco/b0_hold.tcl), in place on 6_0_eco_route.odb
B0_HOLD_SPEF = $(B0_RESULTS)/6_0_eco_hold.spef
B0_HOLD_ENDS = $(B0_RESULTS)/6_0_eco_hold_ends_FF.tsv
b0-hold: HTV_VARIANT = b0
b0-hold:
	$(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/flow/clock_eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_extract \
	  HTV_ECO_ODB=$(B0_RESULTS)/6_0_eco_route.odb HTV_ECO_SPEF=$(B0_HOLD_SPEF)
	$(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/flow/hold_ends.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_ends_FF CORNERS=fast \
	  HTV_ECO_ODB=$(B0_RESULTS)/6_0_eco_route.odb HTV_ECO_SPEF=$(B0_HOLD_SPEF) HTV_ECO_SDC=$(abspath $(B0_ECO_SDC)) \
	  HTV_HOLD_ENDS=$(B0_HOLD_ENDS) HTV_HOLD_LIST_MARGIN=3
	$(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/eco/b0_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold \
	  HTV_ECO_ODB=$(B0_RESULTS)/6_0_eco_route.odb HTV_ECO_SPEF=$(B0_HOLD_SPEF) HTV_ECO_SDC=$(abspath $(B0_ECO_SDC)) \
	  HTV_HOLD_ENDS=$(B0_HOLD_ENDS) HTV_ECO_OUTPUT=$(B0_RESULTS)/6_0_eco_route.odb

# Extraction of the routed B0 database in a session of its own, then threshold swaps of the drivers
# of nets over the slew limit, for setup, of cells on paths under 10 ps at SS, and, for hold, of
# cells on paths under 3 ps at either corner
# (flow/slew_swap.tcl), from 6_0_eco_route.odb to 6_1_fill.odb
b0-slew-swap: HTV_VARIANT = b0
b0-slew-swap:
	$(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/flow/clock_eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract \
	  HTV_ECO_ODB=$(B0_RESULTS)/6_0_eco_route.odb HTV_ECO_SPEF=$(B0_RESULTS)/6_0_eco_route.spef
	$(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/flow/slew_swap.tcl RUN_LOG_NAME_STEM=6_0_eco_slew_swap \
	  HTV_SWAP_REPORT=$(HTV_WORK)/reports/asap7/linnet_htv/b0/6_0_eco_slew_swap.rpt \
	  HTV_ECO_ODB=$(B0_RESULTS)/6_0_eco_route.odb HTV_ECO_SPEF=$(B0_RESULTS)/6_0_eco_route.spef \
	  HTV_ECO_SDC=$(abspath $(B0_ECO_SDC)) HTV_ECO_OUTPUT=$(B0_RESULTS)/6_1_fill.odb \
	  HTV_HOLD_SWAP_TARGET=3 HTV_SETUP_SWAP_TARGET=10

# Routes of A0 and B0 compared outside the arbiter. Every clock net must keep its A0 wires, and
# the leaves that took age flops may only gain some. Then the hold of the registers on those
# leaves, at each corner in a session of its own.
b0-route-diff: HTV_VARIANT = b0
b0-route-diff:
	$(MAKE) route-diff ROUTE_BEFORE=$(A0_RESULTS)/6_final.odb ROUTE_AFTER=$(B0_RESULTS)/6_final.odb \
	  ROUTE_EXCLUDE=u_page_cache.u_bank_arbiter/ ROUTE_OPTIONS="--held-clocks $(B0_RESULTS)/6_0_eco_branches.txt"
	for corner in slow fast; do \
	  $(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/scripts/leaf_hold.tcl RUN_LOG_NAME_STEM=6_leaf_hold_$$corner \
	    CORNERS=$$corner HTV_LEAF_ODB=$(B0_RESULTS)/6_final.odb HTV_LEAF_SPEF=$(B0_RESULTS)/6_final.spef \
	    HTV_LEAF_BRANCHES=$(B0_RESULTS)/6_0_eco_branches.txt || exit 1; \
	done
