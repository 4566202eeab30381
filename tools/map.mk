# map region unit testbench

MAP_BUILD ?= build/map
MAP_CASES := mapping abort scaling throughput
MAP_SEED ?= 1
MAP_VECTORS := tests/cases/map

.PHONY: map-cases map-sim map-verilator map-check-fails

map-cases:
	python3 $(MAP_VECTORS)/gen_map_cases.py

map-sim:
	mkdir -p $(MAP_BUILD)
	for name in $(MAP_CASES); do \
	  poppy sim -f tb/unit/map.f --top map_tb --seed $(MAP_SEED) --threads 4 \
	    +stim=$(MAP_VECTORS)/$$name.stim +expect=$(MAP_VECTORS)/$$name.expect \
	    > $(MAP_BUILD)/poppy_$$name.log 2>&1 || { tail -20 $(MAP_BUILD)/poppy_$$name.log; exit 1; }; \
	  grep "map_tb" $(MAP_BUILD)/poppy_$$name.log; \
	done

map-verilator:
	mkdir -p $(MAP_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -f tb/unit/map.f --top-module map_tb \
	  --Mdir $(MAP_BUILD)/verilator -o map_tb > $(MAP_BUILD)/verilator_build.log 2>&1 \
	  || { tail -20 $(MAP_BUILD)/verilator_build.log; exit 1; }
	for name in $(MAP_CASES); do \
	  $(MAP_BUILD)/verilator/map_tb +verilator+seed+$(MAP_SEED) \
	    +stim=$(MAP_VECTORS)/$$name.stim +expect=$(MAP_VECTORS)/$$name.expect \
	    > $(MAP_BUILD)/verilator_$$name.log 2>&1 || { tail -20 $(MAP_BUILD)/verilator_$$name.log; exit 1; }; \
	  grep "map_tb" $(MAP_BUILD)/verilator_$$name.log; \
	done

# the testbench must reject a vector file with one flipped bit
map-check-fails:
	mkdir -p $(MAP_BUILD)/corrupt
	python3 $(MAP_VECTORS)/gen_map_cases.py --corrupt --out $(MAP_BUILD)/corrupt mapping
	if poppy sim -f tb/unit/map.f --top map_tb --seed $(MAP_SEED) \
	    +stim=$(MAP_BUILD)/corrupt/mapping.stim +expect=$(MAP_BUILD)/corrupt/mapping.expect \
	    > $(MAP_BUILD)/corrupt.log 2>&1; then \
	  echo "map testbench accepted a corrupted vector"; exit 1; \
	fi
	grep -m1 "expected" $(MAP_BUILD)/corrupt.log
