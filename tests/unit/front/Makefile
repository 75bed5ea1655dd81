# Unit tests of the stream, verdict and ring units
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_front
VERILATOR_FLAGS := --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

COMMON := $(ROOT)/rtl/htv_pkg.sv $(ROOT)/rtl/htv_sync.sv $(ROOT)/rtl/htv_reset_sync.sv \
          $(ROOT)/rtl/htv_clock_gate.sv $(ROOT)/model/cells/ICGx1_ASAP7_75t_L.sv \
          $(ROOT)/model/sram/fakeregfile_128x64.sv

TESTS := lane_fifo stream_dist verdict_queue ring_node top

lane_fifo_FILES := $(ROOT)/rtl/htv_lane_fifo.sv
stream_dist_FILES := $(ROOT)/rtl/htv_stream_dist.sv $(ROOT)/rtl/htv_lane_fifo.sv
verdict_queue_FILES := $(ROOT)/rtl/htv_verdict_queue.sv
ring_node_FILES := $(ROOT)/rtl/htv_ring_node.sv $(ROOT)/rtl/htv_config_shadow.sv $(ROOT)/rtl/htv_counters.sv
top_FILES := $(ROOT)/model/sram/fakeram7_256x256.sv $(ROOT)/model/sram/fakeram_256x128.sv \
             $(filter-out $(COMMON),$(wildcard $(ROOT)/rtl/*.sv))

.PHONY: all $(TESTS)

all: $(TESTS)

$(TESTS):
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/$@ --top-module htv_$@_tb \
	  $(COMMON) $($@_FILES) htv_$@_tb.sv -o htv_$@_tb > $(BUILD)/$@.build.log
	$(BUILD)/$@/htv_$@_tb | tee $(BUILD)/$@.log
	grep -q "^BENCH PASS" $(BUILD)/$@.log && ! grep -q "BENCH FAIL" $(BUILD)/$@.log
