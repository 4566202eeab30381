# Tool invocations: gatesyn synthesizes, laypnr runs every layout stage, eqcheck proves the netlist. The root
# Makefile owns targets, stamps and settings and includes this file last.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# synthesis
SYNTH_COMMAND = SYNTH_OUT=$(SYNTH_DIR) SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_SDC=$(SDC_FUNC) \
  $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1

$(SYNTH_DIR)/synth.stamp: tools/synth.tcl $(RTL_SOURCES) $(SDC_FUNC) flow/settings.mk
	$(call run_stamped,$@,$(SYNTH_COMMAND),$(SYNTH_NETLIST))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp ;

# layout stages, one session each, each reading the database of the stage before
layout_command = $(LAYPNR) -threads $(THREADS) -exit flow/$(1).tcl > $(FLOW_BUILD)/$(1).log 2>&1

$(FLOW_BUILD)/floorplan.stamp: flow/floorplan.tcl flow/libraries.tcl flow/settings.mk $(SYNTH_NETLIST) $(SDC_FUNC)
	$(call run_stamped,$@,$(call layout_command,floorplan),$(FLOW_BUILD)/floorplan.odb)

$(FLOW_BUILD)/power.stamp: flow/power.tcl flow/libraries.tcl flow/settings.mk $(FLOW_BUILD)/floorplan.odb
	$(call run_stamped,$@,$(call layout_command,power),$(FLOW_BUILD)/power.odb)

$(FLOW_BUILD)/scan_swap.stamp: flow/scan_swap.tcl flow/libraries.tcl flow/settings.mk $(FLOW_BUILD)/power.odb
	$(call run_stamped,$@,$(call layout_command,scan_swap),$(FLOW_BUILD)/scan_swap.odb)

$(FLOW_BUILD)/scan_stitch.stamp: flow/scan_stitch.tcl flow/libraries.tcl flow/settings.mk $(FLOW_BUILD)/scan_swap.odb $(SDC_FUNC)
	$(call run_stamped,$@,$(call layout_command,scan_stitch),$(FLOW_BUILD)/scan.odb)

$(FLOW_BUILD)/place.stamp: flow/place.tcl flow/libraries.tcl flow/settings.mk $(FLOW_BUILD)/scan.odb $(SDC_FUNC)
	$(call run_stamped,$@,$(call layout_command,place),$(FLOW_BUILD)/global.odb)

$(FLOW_BUILD)/detail.stamp: flow/detail.tcl flow/libraries.tcl flow/settings.mk $(FLOW_BUILD)/global.odb $(SDC_FUNC)
	$(call run_stamped,$@,$(call layout_command,detail),$(FLOW_BUILD)/placed.odb $(FLOW_BUILD)/placed.def)

$(FLOW_BUILD)/cts.stamp: flow/cts.tcl flow/corners.tcl flow/settings.mk tools/trunk_layers.tcl $(FLOW_BUILD)/placed.odb $(SDC_FUNC)
	$(call run_stamped,$@,TRUNK_LAYER_HOOK=tools/trunk_layers.tcl $(call layout_command,cts),$(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/cts.def)

$(FLOW_BUILD)/route.stamp: flow/route.tcl flow/corners.tcl flow/settings.mk tools/trunk_layers.tcl $(FLOW_BUILD)/cts.odb $(SDC_FUNC)
	$(call run_stamped,$@,TRUNK_LAYER_HOOK=tools/trunk_layers.tcl $(call layout_command,route),$(FLOW_BUILD)/route.odb $(FLOW_BUILD)/route.def)

$(FLOW_BUILD)/eco.stamp: flow/eco.tcl flow/corners.tcl flow/settings.mk tools/trunk_layers.tcl $(FLOW_BUILD)/route.odb $(SDC_FUNC)
	$(call run_stamped,$@,TRUNK_LAYER_HOOK=tools/trunk_layers.tcl $(call layout_command,eco),$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def)

# hand-off views, one session a corner, from an SDC without the slow library's driving cells
HANDOFF_SDC = $(HANDOFF_DIR)/views.sdc
handoff_command = VIEW_CORNER=$(1) VIEW_SDC=$(HANDOFF_SDC) HANDOFF_DIR=$(HANDOFF_DIR) \
  $(LAYPNR) -threads $(THREADS) -exit flow/handoff.tcl > $(HANDOFF_DIR)/handoff_$(1).log 2>&1

$(HANDOFF_DIR)/handoff.stamp: flow/handoff.tcl $(FLOW_BUILD)/final.odb $(GDS_FILE) $(SDC_FUNC)
	@mkdir -p $(HANDOFF_DIR)
	sed '/set_driving_cell/d' $(SDC_FUNC) > $(HANDOFF_SDC)
	$(call run_stamped,$@,$(call handoff_command,slow) && $(call handoff_command,typical) && \
	  $(call handoff_command,fast) && cp $(GDS_FILE) $(HANDOFF_DIR)/salamis_dlm.gds)

$(FLOW_BUILD)/ci.stamp: flow/ci_checks.tcl flow/libraries.tcl $(FLOW_BUILD)/placed.odb $(SDC_FUNC) $(SDC_SHIFT)
	$(call run_stamped,$@,$(CI_COMMAND))

CI_COMMAND = CHECK_SDC=$(SDC_SHIFT) $(call layout_command,ci_checks) && \
  CHECK_SDC=$(SDC_FUNC) $(LAYPNR) -threads $(THREADS) -exit flow/ci_checks.tcl >> $(FLOW_BUILD)/ci_checks.log 2>&1

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.stamp ;
$(FLOW_BUILD)/power.odb: $(FLOW_BUILD)/power.stamp ;
$(FLOW_BUILD)/scan_swap.odb: $(FLOW_BUILD)/scan_swap.stamp ;
$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan_stitch.stamp ;
$(FLOW_BUILD)/global.odb: $(FLOW_BUILD)/place.stamp ;
$(FLOW_BUILD)/placed.odb $(FLOW_BUILD)/placed.def $(FLOW_BUILD)/placed.v: $(FLOW_BUILD)/detail.stamp ;
$(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/cts.def: $(FLOW_BUILD)/cts.stamp ;
$(FLOW_BUILD)/route.odb $(FLOW_BUILD)/route.def $(FLOW_BUILD)/route.v: $(FLOW_BUILD)/route.stamp ;
$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/eco.stamp ;

# equivalence of the placed netlist with the RTL
# The checker refuses paths through links and inputs in its working folder, so it runs in the real build
# folder with its inputs one folder below. The scan outputs are taken off both designs, since the RTL ties
# them low, and functional mode holds scan_en and test_mode at 0.
EQ_REAL = $(realpath $(BUILD))/equivalence
LIBERTY_FILES = $(foreach flavour,RVT LVT SLVT,$(foreach group,INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  SIMPLE_$(flavour)_SS_nldm_211120.lib.gz AO_$(flavour)_SS_nldm_211120.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz \
  SEQ_$(flavour)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

comma := ,
space := $(subst x, ,x)
LIBERTY_YAML = $(subst $(space),$(comma)$(space),$(strip $(foreach file,$(LIBERTY_FILES),'$(file)')))

$(EQ_DIR)/eqcheck.stamp: $(FLOW_BUILD)/placed.v $(RTL_SOURCES) tools/eqcheck.yaml
	$(call run_stamped,$@,$(EQCHECK_COMMAND))

EQCHECK_COMMAND = mkdir -p $(EQ_REAL)/inputs && \
  $(GATESYN) ref --top salamis_dlm -G TWIDDLE_MULTIPLIERS=$(TWIDDLE_MULTIPLIERS) $(addprefix --lib ,$(LIBERTY_FILES)) \
    --remove-port scan_out -o $(EQ_REAL)/inputs/ref.v $(RTL_SOURCES) > $(EQ_REAL)/ref.log 2>&1 && \
  sed -e '/^ *scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' $(FLOW_BUILD)/placed.v > $(EQ_REAL)/inputs/net.v && \
  rm -rf $(EQ_REAL)/inputs/stages && cp -r $(SYNTH_DIR)/stages $(EQ_REAL)/inputs/stages && \
  sed -e "s|LIBERTY|$(LIBERTY_YAML)|" tools/eqcheck.yaml > $(EQ_REAL)/job.yaml && \
  ( cd $(EQ_REAL) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 )

eqcheck: $(EQ_DIR)/eqcheck.stamp
