# Tool invocations: gatesyn synthesizes, laypnr runs every layout stage, eqcheck proves the netlist. The root
# Makefile owns targets, stamps and settings and includes this file last.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# synthesis
SYNTH_COMMAND = SYNTH_OUT=$(SYNTH_DIR) SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_SDC=$(SDC_FUNC) \
  $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1

$(SYNTH_DIR)/synth.stamp: tools/synth.tcl $(RTL_SOURCES) $(SDC_FUNC) flow/settings.mk $(GRADE_SETTINGS)
	$(call run_stamped,$@,$(SYNTH_COMMAND),$(SYNTH_NETLIST))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp ;

# layout stages, one session each, each reading the database of the stage before
layout_command = $(LAYPNR) -threads $(THREADS) -exit flow/$(1).tcl > $(FLOW_BUILD)/$(1).log 2>&1
# a stage script run on its own, for the failing cases
layout_script = $(LAYPNR) -threads $(THREADS) -exit $(1)

ifeq ($(ECO),)
$(FLOW_BUILD)/floorplan.stamp: flow/floorplan.tcl flow/libraries.tcl flow/settings.mk $(SYNTH_NETLIST) $(SDC_FUNC)
	$(call run_stamped,$@,$(call layout_command,floorplan),$(FLOW_BUILD)/floorplan.odb)

$(FLOW_BUILD)/power.stamp: flow/power.tcl flow/grid_crossings.tcl flow/libraries.tcl flow/settings.mk $(FLOW_BUILD)/floorplan.odb
	$(call run_stamped,$@,$(call layout_command,power),$(FLOW_BUILD)/power.odb)

$(FLOW_BUILD)/scan_swap.stamp: flow/scan_swap.tcl flow/libraries.tcl flow/settings.mk $(FLOW_BUILD)/power.odb
	$(call run_stamped,$@,$(call layout_command,scan_swap),$(FLOW_BUILD)/scan_swap.odb)

$(FLOW_BUILD)/scan_stitch.stamp: flow/scan_stitch.tcl flow/libraries.tcl flow/settings.mk $(FLOW_BUILD)/scan_swap.odb $(SDC_FUNC)
	$(call run_stamped,$@,$(call layout_command,scan_stitch),$(FLOW_BUILD)/scan.odb)

$(FLOW_BUILD)/place.stamp: flow/place.tcl flow/libraries.tcl flow/settings.mk $(FLOW_BUILD)/scan.odb $(SDC_FUNC)
	$(call run_stamped,$@,$(call layout_command,place),$(FLOW_BUILD)/global.odb)

$(FLOW_BUILD)/detail.stamp: flow/detail.tcl flow/libraries.tcl flow/settings.mk tools/failing_paths.tcl $(FLOW_BUILD)/global.odb $(SDC_FUNC)
	$(call run_stamped,$@,FAILING_PATHS_HOOK=tools/failing_paths.tcl $(call layout_command,detail),$(FLOW_BUILD)/placed.odb $(FLOW_BUILD)/placed.def)

$(FLOW_BUILD)/cts.stamp: flow/cts.tcl flow/corners.tcl flow/settings.mk tools/trunk_layers.tcl $(FLOW_BUILD)/placed.odb $(SDC_FUNC)
	$(call run_stamped,$@,TRUNK_LAYER_HOOK=tools/trunk_layers.tcl $(call layout_command,cts),$(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/cts.def)

# With ROUTE_SETUP_REPAIR = failing, setup repair on global routes changes only cells of failing paths.
$(FLOW_BUILD)/route.stamp: flow/route.tcl flow/corners.tcl flow/settings.mk tools/trunk_layers.tcl \
  $(if $(filter failing,$(ROUTE_SETUP_REPAIR)),tools/route_setup.tcl) $(FLOW_BUILD)/cts.odb $(SDC_FUNC)
	$(call run_stamped,$@,TRUNK_LAYER_HOOK=tools/trunk_layers.tcl $(if $(filter failing,$(ROUTE_SETUP_REPAIR)),\
	  ROUTE_SETUP_HOOK=tools/route_setup.tcl) $(call layout_command,route),$(FLOW_BUILD)/route.odb $(FLOW_BUILD)/route.def)

$(FLOW_BUILD)/eco.stamp: flow/eco.tcl flow/corners.tcl flow/settings.mk tools/trunk_layers.tcl $(FLOW_BUILD)/route.odb $(SDC_FUNC)
	$(call run_stamped,$@,TRUNK_LAYER_HOOK=tools/trunk_layers.tcl $(call layout_command,eco),$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def)

else
# ECO stages on the routed database of the level before: edits or spares and placement, routing, fill
eco_layout_command = ECO_START=$(RELEASE_BUILD)/layout/final.odb ECO_BUILD=$(FLOW_BUILD) ECO_EDITS=$(FLOW_BUILD)/cones.tcl \
  SPARE_SITES=$(FLOW_BUILD)/spare_sites.txt FIX_EDITS=$(FLOW_BUILD)/fix_edits.tcl FIX_NETS=$(FLOW_BUILD)/fix_nets.txt \
  TRUNK_LAYER_HOOK=tools/trunk_layers.tcl $(call layout_command,$(1))

ifeq ($(ECO),grid)
# release 3.1, metal only: the grid's missing vias on the routed database of 3.0, in one session that also
# writes the netlist and parasitics
$(FLOW_BUILD)/grid_vias.stamp: flow/grid_vias.tcl flow/grid_crossings.tcl flow/corners.tcl $(RELEASE_BUILD)/layout/final.odb \
  $(SDC_FUNC) $(SDC_SHIFT)
	$(call run_stamped,$@,GRID_START=$(RELEASE_BUILD)/layout/final.odb GRID_BUILD=$(FLOW_BUILD) \
	  $(call layout_command,grid_vias),$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v \
	  $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/grid_marks.txt)

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/grid_marks.txt: $(FLOW_BUILD)/grid_vias.stamp ;
else
ifeq ($(ECO),address)
# release 1.3, metal only: the edits on the routed database of 1.2, the fix's nets routed in a session of their
# own from the edited DEF, and after the splice (Makefile) the database, netlist and parasitics of the result
$(FLOW_BUILD)/fix_edit.stamp: flow/fix_edit.tcl $(RELEASE_BUILD)/layout/final.odb $(FLOW_BUILD)/fix.stamp
	$(call run_stamped,$@,$(call eco_layout_command,fix_edit),$(FLOW_BUILD)/fix_edited.odb $(FLOW_BUILD)/fix_edited.def)

$(FLOW_BUILD)/fix_route.stamp: flow/fix_route.tcl $(FLOW_BUILD)/fix_edit.stamp
	$(call run_stamped,$@,$(call eco_layout_command,fix_route),$(FLOW_BUILD)/fix_routed.def)

$(FLOW_BUILD)/fix_finish.stamp: flow/fix_finish.tcl flow/corners.tcl $(FLOW_BUILD)/splice.stamp $(SDC_FUNC) $(SDC_SHIFT)
	$(call run_stamped,$@,$(call eco_layout_command,fix_finish),$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef)

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/fix_finish.stamp ;
else
ifeq ($(ECO),spares)
ECO_FIRST_STAGE := spares_place

$(FLOW_BUILD)/spares_place.stamp: flow/spares_place.tcl flow/corners.tcl flow/settings.mk tools/trunk_layers.tcl \
  $(RELEASE_BUILD)/layout/final.odb $(FLOW_BUILD)/spare_sites.txt $(SDC_FUNC) $(SDC_SHIFT)
	$(call run_stamped,$@,$(call eco_layout_command,spares_place),$(FLOW_BUILD)/eco_placed.odb)

$(FLOW_BUILD)/spares_place.log: $(FLOW_BUILD)/spares_place.stamp ;
else
ECO_FIRST_STAGE := eco_place

$(FLOW_BUILD)/eco_place.stamp: flow/eco_place.tcl flow/corners.tcl flow/settings.mk tools/trunk_layers.tcl \
  $(RELEASE_BUILD)/layout/final.odb $(FLOW_BUILD)/cones.stamp $(SDC_FUNC) $(SDC_SHIFT)
	$(call run_stamped,$@,$(call eco_layout_command,eco_place),$(FLOW_BUILD)/eco_placed.odb)
endif

$(FLOW_BUILD)/eco_route.stamp: flow/eco_route.tcl flow/corners.tcl tools/trunk_layers.tcl $(FLOW_BUILD)/$(ECO_FIRST_STAGE).stamp
	$(call run_stamped,$@,$(call eco_layout_command,eco_route),$(FLOW_BUILD)/eco_routed.odb)

$(FLOW_BUILD)/eco_finish.stamp: flow/eco_finish.tcl flow/corners.tcl flow/settings.mk $(FLOW_BUILD)/eco_route.stamp
	$(call run_stamped,$@,$(call eco_layout_command,eco_finish),$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def)

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/eco_finish.stamp ;
endif
endif
endif

# worst slack into and out of each register that release 1.2 swapped, on the routed database of $(1), written
# to the report $(2)
register_paths_command = PATHS_DB=$(1)/final.odb PATHS_SPEF=$(1)/final.spef PATHS_REGISTERS=$(FLOW_BUILD)/swapped_registers.txt \
  PATHS_REPORT=$(2) $(LAYPNR) -threads $(THREADS) -exit flow/register_paths.tcl > $(basename $(2)).log 2>&1

# hand-off views: the abstract, netlist and parasitics in one session, then one session for each mode and corner
handoff_command = HANDOFF_DIR=$(HANDOFF_DIR) $(LAYPNR) -threads $(THREADS) -exit flow/handoff.tcl > $(HANDOFF_WORK)/layout.log 2>&1
HANDOFF_LAYOUT_VIEWS = $(addprefix $(HANDOFF_DIR)/salamis_dlm.,lef v spef)

$(HANDOFF_WORK)/layout.stamp: flow/handoff.tcl $(FLOW_BUILD)/final.odb
	$(call run_stamped,$@,$(handoff_command),$(HANDOFF_LAYOUT_VIEWS))

$(HANDOFF_LAYOUT_VIEWS): $(HANDOFF_WORK)/layout.stamp ;

# $(1) is the view, such as func_ss
model_command = VIEW_MODE=$(word 1,$(subst _, ,$(1))) VIEW_CORNER=$(word 2,$(subst _, ,$(1))) \
  VIEW_SDC=$(HANDOFF_WORK)/views_$(word 1,$(subst _, ,$(1))).sdc HANDOFF_DIR=$(HANDOFF_DIR) \
  $(LAYPNR) -threads $(THREADS) -exit flow/handoff_model.tcl > $(HANDOFF_WORK)/model_$(1).log 2>&1

$(HANDOFF_WORK)/model_%.stamp: flow/handoff_model.tcl flow/handoff_libraries.tcl $(HANDOFF_WORK)/layout.stamp \
  $(HANDOFF_WORK)/views_func.sdc $(HANDOFF_WORK)/views_shift.sdc
	$(call run_stamped,$@,$(call model_command,$*),$(HANDOFF_DIR)/salamis_dlm_$*.lib)

$(FLOW_BUILD)/ci.stamp: flow/ci_checks.tcl flow/libraries.tcl $(FLOW_BUILD)/placed.odb $(SDC_FUNC) $(SDC_SHIFT)
	$(call run_stamped,$@,$(CI_COMMAND))

CI_COMMAND = CHECK_SDC=$(SDC_SHIFT) $(call layout_command,ci_checks) && \
  CHECK_SDC=$(SDC_FUNC) $(LAYPNR) -threads $(THREADS) -exit flow/ci_checks.tcl >> $(FLOW_BUILD)/ci_checks.log 2>&1

ifeq ($(ECO),)
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.stamp ;
$(FLOW_BUILD)/power.odb: $(FLOW_BUILD)/power.stamp ;
$(FLOW_BUILD)/scan_swap.odb: $(FLOW_BUILD)/scan_swap.stamp ;
$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan_stitch.stamp ;
$(FLOW_BUILD)/global.odb: $(FLOW_BUILD)/place.stamp ;
$(FLOW_BUILD)/placed.odb $(FLOW_BUILD)/placed.def $(FLOW_BUILD)/placed.v: $(FLOW_BUILD)/detail.stamp ;
$(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/cts.def: $(FLOW_BUILD)/cts.stamp ;
$(FLOW_BUILD)/route.odb $(FLOW_BUILD)/route.def $(FLOW_BUILD)/route.v: $(FLOW_BUILD)/route.stamp ;
$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/eco.stamp ;
endif

# equivalence of the placed netlist with the RTL
# The checker refuses paths through links and inputs in its working folder, so it runs in the real build
# folder with its inputs one folder below. The scan outputs are taken off both designs, since the RTL ties
# them low, and functional mode holds scan_en and test_mode at 0.
# A level whose synthesis gates registers is proved in two steps instead: the synthesized netlist against
# the RTL with the hints of the same synthesis run and the keys that hints.lec asks for (clock_gates:
# as_enables), then the routed netlist against the synthesized one, register by register. Both proofs run,
# and the step passes only if both end in exit 0.
EQ_REAL = $(realpath $(BUILD))/equivalence
LIBERTY_FILES = $(foreach flavour,RVT LVT SLVT,$(foreach group,INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  SIMPLE_$(flavour)_SS_nldm_211120.lib.gz AO_$(flavour)_SS_nldm_211120.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz \
  SEQ_$(flavour)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

comma := ,
space := $(subst x, ,x)
LIBERTY_YAML = $(subst $(space),$(comma)$(space),$(strip $(foreach file,$(LIBERTY_FILES),'$(file)')))
SYNTH_HINTS = $(SYNTH_DIR)/hints
EQ_GATED := $(if $(SYNTH_CLOCK_GATE_CELL),yes)

# $(1) netlist, $(2) copy without the scan outputs; the synthesized netlist lists its ports on one line
remove_scan_out = sed -e '/^ *scan_out,$$/d' -e 's/, scan_out);$$/);/' -e 's/^ *output \[7:0\] scan_out;/ wire [7:0] scan_out;/' \
  $(1) > $(2)

$(SYNTH_HINTS)/hints.lec: $(SYNTH_NETLIST) ;

$(EQ_DIR)/eqcheck.stamp: $(EQ_NETLIST) $(RTL_SOURCES) tools/eqcheck.yaml \
  $(if $(EQ_GATED),$(SYNTH_NETLIST) $(SYNTH_HINTS)/hints.lec tools/eqcheck_gated.yaml tools/eqcheck_netlist.yaml)
	$(call run_stamped,$@,$(if $(EQ_GATED),$(EQCHECK_TWO_PROOFS),$(EQCHECK_COMMAND)))

EQ_REFERENCE_COMMAND = $(GATESYN) ref --top salamis_dlm -G TWIDDLE_MULTIPLIERS=$(TWIDDLE_MULTIPLIERS) \
  $(addprefix --lib ,$(LIBERTY_FILES)) --remove-port scan_out -o $(1) $(RTL_SOURCES) > $(EQ_REAL)/ref.log 2>&1

EQCHECK_COMMAND = mkdir -p $(EQ_REAL)/inputs && \
  $(call EQ_REFERENCE_COMMAND,$(EQ_REAL)/inputs/ref.v) && \
  sed -e '/^ *scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' $(EQ_NETLIST) > $(EQ_REAL)/inputs/net.v && \
  rm -rf $(EQ_REAL)/inputs/stages && cp -r $(SYNTH_DIR)/stages $(EQ_REAL)/inputs/stages && \
  sed -e "s|LIBERTY|$(LIBERTY_YAML)|" tools/eqcheck.yaml > $(EQ_REAL)/job.yaml && \
  ( cd $(EQ_REAL) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 )

EQCHECK_TWO_PROOFS = rm -rf $(EQ_REAL)/rtl $(EQ_REAL)/netlist && mkdir -p $(EQ_REAL)/rtl/inputs $(EQ_REAL)/netlist/inputs && \
  $(call EQ_REFERENCE_COMMAND,$(EQ_REAL)/rtl/inputs/ref.v) && \
  $(call remove_scan_out,$(SYNTH_NETLIST),$(EQ_REAL)/rtl/inputs/net.v) && \
  cp -r $(SYNTH_HINTS) $(EQ_REAL)/rtl/inputs/hints && \
  { sed -e "s|LIBERTY|$(LIBERTY_YAML)|" tools/eqcheck_gated.yaml && sed -n 's/^\# the job needs //p' $(SYNTH_HINTS)/hints.lec; } \
    > $(EQ_REAL)/rtl/job.yaml && \
  cp $(EQ_REAL)/rtl/inputs/net.v $(EQ_REAL)/netlist/inputs/synth.v && \
  $(call remove_scan_out,$(EQ_NETLIST),$(EQ_REAL)/netlist/inputs/net.v) && \
  sed -e "s|LIBERTY|$(LIBERTY_YAML)|" tools/eqcheck_netlist.yaml > $(EQ_REAL)/netlist/job.yaml && \
  { ( cd $(EQ_REAL)/rtl && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 ); rtl=$$?; \
    ( cd $(EQ_REAL)/netlist && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 ); netlist=$$?; \
    grep -H 'Verdict' $(EQ_REAL)/rtl/eqcheck.log $(EQ_REAL)/netlist/eqcheck.log; \
    test $$rtl -eq 0 && test $$netlist -eq 0; }

equivalence: $(EQ_DIR)/eqcheck.stamp

# the real build folder; a missing one would otherwise put the work folders at the root
BUILD_REAL = $(or $(realpath $(BUILD)),$(error missing build folder $(BUILD)))

# the synthesized netlist of a gated level against the RTL with the reset named, on the checker's own budget
# of two hours; run by hand, in neither CI nor the sign-off run
# It builds nothing and takes the netlist and hints of SYNTH_DIR as they stand, since a prerequisite on them
# would redo the level's source copy and synthesis.
.PHONY: equivalence-long

equivalence-long: EQ_REAL = $(BUILD_REAL)/equivalence_long
equivalence-long:
	rm -rf $(EQ_REAL) && mkdir -p $(EQ_REAL)/inputs
	$(call EQ_REFERENCE_COMMAND,$(EQ_REAL)/inputs/ref.v)
	$(call remove_scan_out,$(SYNTH_NETLIST),$(EQ_REAL)/inputs/net.v)
	cp -r $(SYNTH_HINTS) $(EQ_REAL)/inputs/hints
	{ sed -e "s|LIBERTY|$(LIBERTY_YAML)|" tools/eqcheck_long.yaml && sed -n 's/^\# the job needs //p' $(SYNTH_HINTS)/hints.lec; } \
	  > $(EQ_REAL)/job.yaml
	( cd $(EQ_REAL) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 ); status=$$?; \
	  grep -H 'Verdict' $(EQ_REAL)/eqcheck.log; test $$status -eq 0

# the gated level's proof on a small design of the same structure
# Its regional gate takes the clock through the clock mux cell, and synthesis gates the words and the product
# behind it. With the mux cell the synthesis hints do not serve, and the product stays undecided within the
# budget, also with the reset named as in equivalence-long; with a buffer in place of the cell the hints serve
# and the same job proves it in seconds. Each job gets EQ_CASE_BUDGET in place of its own budget, since the
# undecided ones run until it is spent. Given 1,800 s, the checker's own search decided both mux cases after
# about 650 s.
EQ_CASES = $(BUILD_REAL)/equivalence_cases
EQ_CASE_SOURCES = tests/cases/equivalence/salamis_dlm.v rtl/dlm_reset_sync.v rtl/dlm_clock_gate.v
EQ_CASE_BUDGET = 60
EQ_CASE_GATING = SYNTH_CLOCK_GATE_CELL=ICGx4_ASAP7_75t_R SYNTH_CLOCK_GATE_MIN_BITS=8 SYNTH_CLOCK_GATE_MAX_BITS=16 \
  SYNTH_CLOCK_GATE_UNITS='u_words.*' SYNTH_CLOCK_GATE_EXCEPT='u_core_reset_sync.* u_dfe_reset_sync.*'

# $(1) synthesis folder, $(2) clock mux source
equivalence_case_synth = mkdir -p $(1) && SYNTH_OUT=$(1) SYNTH_SOURCES="$(EQ_CASE_SOURCES) $(2)" \
  SYNTH_SDC=tests/cases/equivalence/salamis_dlm.sdc $(EQ_CASE_GATING) $(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1

# $(1) case folder, $(2) clock mux source, $(3) synthesis folder, $(4) job file; the exit code goes to $(1)/status
equivalence_case_proof = mkdir -p $(1)/inputs && \
  $(GATESYN) ref --top salamis_dlm -G TWIDDLE_MULTIPLIERS=$(TWIDDLE_MULTIPLIERS) $(addprefix --lib ,$(LIBERTY_FILES)) \
    --remove-port scan_out -o $(1)/inputs/ref.v $(EQ_CASE_SOURCES) $(2) > $(1)/ref.log 2>&1 && \
  $(call remove_scan_out,$(3)/synth.v,$(1)/inputs/net.v) && \
  cp -r $(3)/hints $(1)/inputs/hints && \
  { sed -e "s|LIBERTY|$(LIBERTY_YAML)|" -e 's/^budget_wall_s: .*/budget_wall_s: $(EQ_CASE_BUDGET)/' $(4) && \
    sed -n 's/^\# the job needs //p' $(3)/hints/hints.lec; } > $(1)/job.yaml && \
  { ( cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 ); echo $$? > $(1)/status; }

.PHONY: equivalence-cases

equivalence-cases:
	rm -rf $(EQ_CASES) && mkdir -p $(EQ_CASES)
	$(call equivalence_case_synth,$(EQ_CASES)/synth_mux,rtl/dlm_clock_mux.v)
	$(call equivalence_case_synth,$(EQ_CASES)/synth_buffer,tests/cases/equivalence/buffer_clock_mux.v)
	$(call equivalence_case_proof,$(EQ_CASES)/mux,rtl/dlm_clock_mux.v,$(EQ_CASES)/synth_mux,tools/eqcheck_gated.yaml)
	$(call equivalence_case_proof,$(EQ_CASES)/buffer,tests/cases/equivalence/buffer_clock_mux.v,$(EQ_CASES)/synth_buffer,\
	  tools/eqcheck_gated.yaml)
	$(call equivalence_case_proof,$(EQ_CASES)/mux_reset,rtl/dlm_clock_mux.v,$(EQ_CASES)/synth_mux,tools/eqcheck_long.yaml)
	@status=0; \
	for case in mux:2 buffer:0 mux_reset:2; do \
	  name=$${case%:*}; expected=$${case#*:}; \
	  verdict=$$(sed -n 's/.*Verdict: \([^:]*\):.*/\1/p' $(EQ_CASES)/$$name/eqcheck.log); \
	  wall=$$(sed -n 's/.*"resources":{"wall_s":\([0-9]*\).*/\1/p' $(EQ_CASES)/$$name/report.json); \
	  hints=$$(grep -o 'With them: ladder: [a-z -]*' $(EQ_CASES)/$$name/report.json | sed 's/With them: //'); \
	  echo "$$name: $${verdict:-no verdict} after $${wall:-?} s, expected exit $$expected; hints $${hints:-not read}"; \
	  test "$$(cat $(EQ_CASES)/$$name/status)" = "$$expected" || status=1; \
	done; exit $$status

# flat reference netlist of the clock gate model for its proof, with {top}, {output} and {sources} filled in by
# the proof script; the probe drives no pin and is left out
GATE_MODEL_REFERENCE = $(GATESYN) ref --top {top} -o {output} {sources}

# unit testbenches of the regions, in the simulator
.PHONY: unit-tests

unit-tests:
	$(MAKE) --no-print-directory -f tools/ctrl.mk control-poppy
	$(MAKE) --no-print-directory -f tools/map.mk map-sim
	$(MAKE) --no-print-directory -f tools/ifft.mk ifft-sim
	$(MAKE) --no-print-directory -f tools/out.mk out-test-poppy

# own sign-off checks in the simulator
# Netlists run from unknown with the kit's RVT cell models and no specify blocks. The LVT and SLVT cells get
# wrappers of the RVT models, written into the build folder for each netlist.
SCAN_NETLIST ?= $(FLOW_BUILD)/placed.v
SCAN_RECORD ?= $(FLOW_BUILD)/scan_stitch.log
RESET_NETLIST ?= $(SYNTH_NETLIST)
SCAN_DIR := $(BUILD)/scan
RESET_DIR := $(BUILD)/reset
CELL_MODEL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(foreach group,AO INVBUF OA SIMPLE,$(CELL_MODEL_DIR)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
  $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_STUBS = $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS = $(sort $(wildcard tb/macros/*.v))
GATE_SIM = poppy sim --timescale 1ns/1ps --threads 4 -nospecify --seed 1

# $(1) netlist, $(2) output folder
define write_wrappers
python3 scripts/cell_wrappers.py --models $(CELL_MODELS) --out $(2)/cell_wrappers.v $(1)
endef

# $(1) netlist, $(2) output folder, $(3) tracer options; one shell command
define shift_chains
rm -f $(2)/shift.log; python3 scripts/scan_chains.py $(1) $(3) --plusargs $(2)/chains.f > $(2)/chains.txt; \
  status=$$?; cat $(2)/chains.txt; test $$status -eq 0 && \
  $(call write_wrappers,$(1),$(2)) && \
  $(GATE_SIM) tb/scan/scan_shift_tb.sv $(1) $(2)/cell_wrappers.v $(CELL_MODELS) $(CELL_STUBS) $(MACRO_MODELS) \
    --top scan_shift_tb -f $(2)/chains.f > $(2)/shift.log 2>&1
endef

.PHONY: scan-shift scan-shift-fails reset-known reset-known-fails

$(FLOW_BUILD)/scan_stitch.log: $(FLOW_BUILD)/scan_stitch.stamp ;

scan-shift: $(SCAN_NETLIST) $(SCAN_RECORD) tb/scan/scan_shift_tb.sv
	mkdir -p $(SCAN_DIR)
	$(call shift_chains,$(SCAN_NETLIST),$(SCAN_DIR),--record $(SCAN_RECORD)) || { tail -20 $(SCAN_DIR)/shift.log 2> /dev/null; exit 1; }
	grep -E '^(chain|scan shift)' $(SCAN_DIR)/shift.log
	grep -q '^scan shift: 8 chains passed' $(SCAN_DIR)/shift.log

# a dfe_clk chain with a core_clk flip-flop must fail the tracer, and a lost scan enable the shift
scan-shift-fails:
	mkdir -p $(SCAN_DIR)/fails
	python3 scripts/scan_chains.py tests/cases/scan_shift/core_flop_in_dfe_chain.v > $(SCAN_DIR)/fails/trace.txt; \
	  test $$? -eq 1 || { cat $(SCAN_DIR)/fails/trace.txt; exit 1; }
	grep '^scan chains: chain 7 is clocked from' $(SCAN_DIR)/fails/trace.txt
	! { $(call shift_chains,tests/cases/scan_shift/broken_scan_enable.v,$(SCAN_DIR)/fails); }
	grep '^chain 2: .*FAIL' $(SCAN_DIR)/fails/shift.log

$(RESET_DIR)/rtl.log: $(RTL_SOURCES) $(MACRO_MODELS) tb/reset/reset_known_tb.sv
	mkdir -p $(RESET_DIR)
	$(GATE_SIM) tb/reset/reset_known_tb.sv $(RTL_SOURCES) $(CELL_MODELS) $(CELL_STUBS) $(MACRO_MODELS) \
	  --top reset_known_tb -G TWIDDLE_MULTIPLIERS=$(TWIDDLE_MULTIPLIERS) > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

$(RESET_DIR)/netlist.log: $(RESET_NETLIST) $(MACRO_MODELS) tb/reset/reset_known_tb.sv
	mkdir -p $(RESET_DIR)
	$(call write_wrappers,$(RESET_NETLIST),$(RESET_DIR))
	$(GATE_SIM) tb/reset/reset_known_tb.sv $(RESET_NETLIST) $(RESET_DIR)/cell_wrappers.v $(CELL_MODELS) $(CELL_STUBS) \
	  $(MACRO_MODELS) --top reset_known_tb $(RESET_PLUSARGS) > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

reset-known: $(RESET_DIR)/rtl.log $(RESET_DIR)/netlist.log
	for log in $^; do echo "$$log:"; cat $$log; grep -q '^reset: every control output known' $$log || exit 1; done

# a transmitter whose tag has no reset must fail
reset-known-fails:
	mkdir -p $(RESET_DIR)/fails
	! $(GATE_SIM) tb/reset/reset_known_tb.sv $(filter-out rtl/dlm_dfe_tx.v,$(RTL_SOURCES)) tests/cases/reset_known/dlm_dfe_tx.v \
	  $(CELL_MODELS) $(CELL_STUBS) $(MACRO_MODELS) --top reset_known_tb -G TWIDDLE_MULTIPLIERS=$(TWIDDLE_MULTIPLIERS) \
	  > $(RESET_DIR)/fails/rtl.log 2>&1
	grep '^dfe cycle 1: .*m_dfe_tuser x' $(RESET_DIR)/fails/rtl.log
	grep 'control outputs unknown after reset' $(RESET_DIR)/fails/rtl.log

# the flow's own tools, each named with the steps that call it
.PHONY: team-tools-present

team-tools-present:
	@status=0; \
	for entry in "$(GATESYN):synthesis and the equivalence reference" "$(LAYPNR):every layout stage and the hand-off views" \
	    "poppy:unit testbenches, scan shift and reset checks" "$(EQCHECK):equivalence"; do \
	  tool=$${entry%%:*}; \
	  if command -v $$tool > /dev/null; then echo "found $$tool"; else echo "missing tool: $$tool, needed for $${entry#*:}"; status=1; fi; \
	done; exit $$status

# worst slack through each net of $(NET_PATHS_LIST) and of every other path, on the routed database of $(1),
# written to the report $(2)
net_paths_command = PATHS_DB=$(1)/final.odb PATHS_SPEF=$(1)/final.spef PATHS_NETS=$(NET_PATHS_LIST) \
  PATHS_REPORT=$(2) $(LAYPNR) -threads $(THREADS) -exit flow/net_paths.tcl > $(basename $(2)).log 2>&1

# failing paths by class at the slow corner: $(1) the database, $(2) the report
path_classes_command = mkdir -p $(dir $(2)) && CLASSES_DB=$(1) CLASSES_REPORT=$(2) $(LAYPNR) -threads $(THREADS) \
  -exit flow/path_classes.tcl > $(basename $(2)).log 2>&1 || { tail -5 $(basename $(2)).log; exit 1; }
