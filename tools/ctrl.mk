# control units: unit testbench under poppy and Verilator
# make -f tools/ctrl.mk control-poppy control-verilator [SEED=n] [FAULT=n]

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

BUILD ?= build
SEED ?= 1
FAULT ?= 0
ASAP7_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

CONTROL_CELLS = \
	$(ASAP7_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(ASAP7_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(ASAP7_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v

CONTROL_FILES = tb/unit/control_tb.f
CONTROL_SOURCES = $(shell cat $(CONTROL_FILES)) $(CONTROL_FILES)

.PHONY: control-poppy control-verilator control-faults

control-poppy:
	mkdir -p $(BUILD)/control
	poppy sim --timescale 1ns/1ps --threads 4 -f $(CONTROL_FILES) $(CONTROL_CELLS) \
		--top control_tb --seed $(SEED) +fault=$(FAULT) 2>&1 | tee $(BUILD)/control/poppy.log

$(BUILD)/control/obj/control_tb: $(CONTROL_SOURCES)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
		--top-module control_tb -Mdir $(BUILD)/control/obj -o control_tb \
		-f $(CONTROL_FILES) $(CONTROL_CELLS)

control-verilator: $(BUILD)/control/obj/control_tb
	$(BUILD)/control/obj/control_tb +verilator+seed+$(SEED) +fault=$(FAULT) 2>&1 | tee $(BUILD)/control/verilator.log

# each fault must make the testbench fail
control-faults:
	for fault in 1 2 3; do \
		if $(MAKE) -f tools/ctrl.mk control-poppy FAULT=$$fault > $(BUILD)/control/fault$$fault.log 2>&1; \
		then echo "fault $$fault not detected"; exit 1; \
		else echo "fault $$fault detected"; fi; \
	done
