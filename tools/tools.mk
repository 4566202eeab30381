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
