# IFFT unit: vectors, model check, simulation in both simulators, synthesis estimate
IFFT_CASES := sizes corners
IFFT_SETTINGS := 2 3 4
IFFT_BUILD := build/ifft
IFFT_LIB := /opt/orfs/flow/platforms/asap7/lib/NLDM
IFFT_LIBS := $(foreach f,AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib,--lib $(IFFT_LIB)/asap7sc7p5t_$(f))
IFFT_MACRO_LIBS := --lib $(IFFT_LIB)/fakeregfile_128x64.lib --lib $(IFFT_LIB)/fakeregfile_64x64.lib --lib $(IFFT_LIB)/fakeram7_256x32.lib
IFFT_RTL := $(filter-out tb/% %.sv,$(shell cat tb/unit/ifft.f))

.PHONY: ifft-vectors ifft-model ifft-sim ifft-verilator ifft-fail ifft-synth

ifft-vectors:
	cd tests/cases/ifft && python3 gen.py

ifft-model:
	cd tests/cases/ifft && python3 gen.py --check

# every case under every setting, with free-running and with gated clocks
ifft-sim:
	@mkdir -p $(IFFT_BUILD)
	@set -e; for tm in $(IFFT_SETTINGS); do for c in $(IFFT_CASES); do for g in "" +gate; do \
	    echo "TWIDDLE_MULTIPLIERS=$$tm $$c $$g"; \
	    log=$(IFFT_BUILD)/sim_tm$${tm}_$${c}$${g}.log; \
	    poppy sim -f tb/unit/ifft.f --top ifft_tb --seed 1 --threads 4 -G TWIDDLE_MULTIPLIERS=$$tm +case=$$c $$g > $$log 2>&1 \
	        || { tail -5 $$log; exit 1; }; \
	    grep -m1 -E 'PASS|FAIL' $$log; \
	done; done; done

ifft-verilator:
	@mkdir -p $(IFFT_BUILD)
	@set -e; for tm in $(IFFT_SETTINGS); do \
	    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -GTWIDDLE_MULTIPLIERS=$$tm \
	        --top-module ifft_tb -f tb/unit/ifft.f -Mdir $(IFFT_BUILD)/verilator_tm$$tm > $(IFFT_BUILD)/verilator_tm$$tm.log; \
	    for c in $(IFFT_CASES); do for g in "" +gate; do \
	        echo "TWIDDLE_MULTIPLIERS=$$tm $$c $$g"; \
	        log=$(IFFT_BUILD)/verilator_tm$${tm}_$${c}$${g}.log; \
	        $(IFFT_BUILD)/verilator_tm$$tm/Vifft_tb +case=$$c $$g > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	        grep -m1 -E 'PASS|FAIL' $$log; \
	    done; done; \
	done

# a wrong word in table 1 must make the testbench fail
ifft-fail:
	@if poppy sim -f tb/unit/ifft.f --top ifft_tb --seed 1 +case=sizes +corrupt > $(IFFT_BUILD)/corrupt.log 2>&1; \
	    then echo "corrupted table was not detected"; exit 1; \
	    else grep -m1 FAIL $(IFFT_BUILD)/corrupt.log; fi

ifft-synth:
	@mkdir -p $(IFFT_BUILD)
	@printf 'create_clock -name core_clk -period 1000 [get_ports clock]\nset_clock_uncertainty 30 [get_clocks core_clk]\n' > $(IFFT_BUILD)/unit.sdc
	@set -e; for tm in $(IFFT_SETTINGS); do for top in dlm_ifft_front dlm_ifft_back; do \
	    gatesyn --top $$top -G TWIDDLE_MULTIPLIERS=$$tm $(IFFT_LIBS) $(IFFT_MACRO_LIBS) \
	        --sdc $(IFFT_BUILD)/unit.sdc -o $(IFFT_BUILD)/$${top}_tm$$tm.v $(IFFT_RTL) \
	        > $(IFFT_BUILD)/$${top}_tm$$tm.log 2>&1; \
	    echo "TWIDDLE_MULTIPLIERS=$$tm $$top: $$(grep -m1 -o '[0-9]* cells.*spare\|[0-9]* cells.*missed by [0-9]* ps' $(IFFT_BUILD)/$${top}_tm$$tm.log)"; \
	done; done
