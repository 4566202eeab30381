# output unit testbench: cyclic-prefix buffer, output fifo and dfe transmitter
OUT_BUILD ?= build/output
OUT_SEEDS ?= 1 2 3 4
OUT_FILES := tb/unit/output.f
OUT_POPPY := poppy sim -f $(OUT_FILES) --top output_tb --timescale 1ns/1ps --threads 4
OUT_VERILATOR_BIN := $(OUT_BUILD)/verilator/output_tb

.PHONY: out-test out-test-poppy out-test-random-start out-test-verilator out-test-faults

out-test: out-test-poppy out-test-random-start out-test-verilator out-test-faults

out-test-poppy:
	mkdir -p $(OUT_BUILD)
	for seed in $(OUT_SEEDS); do \
		$(OUT_POPPY) --seed $$seed > $(OUT_BUILD)/poppy_seed$$seed.log 2>&1 || { tail -20 $(OUT_BUILD)/poppy_seed$$seed.log; exit 1; }; \
		grep passed $(OUT_BUILD)/poppy_seed$$seed.log; \
	done

out-test-random-start:
	mkdir -p $(OUT_BUILD)
	for seed in $(OUT_SEEDS); do \
		$(OUT_POPPY) --seed $$seed --two-state=random:$$seed \
			--two-state-module dlm_out_fifo --two-state-module dlm_cp_buffer \
			--two-state-module dlm_dfe_tx --two-state-module dlm_sync \
			> $(OUT_BUILD)/poppy_random_start$$seed.log 2>&1 || { tail -20 $(OUT_BUILD)/poppy_random_start$$seed.log; exit 1; }; \
		grep passed $(OUT_BUILD)/poppy_random_start$$seed.log; \
	done

$(OUT_VERILATOR_BIN): $(shell cat $(OUT_FILES))
	mkdir -p $(OUT_BUILD)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-ZERODLY \
		--top-module output_tb -Mdir $(OUT_BUILD)/verilator -o output_tb -f $(OUT_FILES) \
		> $(OUT_BUILD)/verilator_build.log 2>&1

out-test-verilator: $(OUT_VERILATOR_BIN)
	for seed in $(OUT_SEEDS); do \
		$(OUT_VERILATOR_BIN) +verilator+seed+$$seed > $(OUT_BUILD)/verilator_seed$$seed.log 2>&1 || { tail -20 $(OUT_BUILD)/verilator_seed$$seed.log; exit 1; }; \
		grep passed $(OUT_BUILD)/verilator_seed$$seed.log; \
	done

# each bad input must be caught
out-test-faults: $(OUT_VERILATOR_BIN)
	mkdir -p $(OUT_BUILD)
	for fault in bad_order bad_stale bad_remaining; do \
		if $(OUT_POPPY) --seed 1 +$$fault > $(OUT_BUILD)/poppy_$$fault.log 2>&1; then echo "$$fault passed in poppy"; exit 1; fi; \
		if $(OUT_VERILATOR_BIN) +verilator+seed+1 +$$fault > $(OUT_BUILD)/verilator_$$fault.log 2>&1; then echo "$$fault passed in verilator"; exit 1; fi; \
		grep -m 1 -i error $(OUT_BUILD)/poppy_$$fault.log; \
	done
