# Salamis-DLM: synthesis, layout through placement, and the project's own checks.
# The tool invocations are in tools/tools.mk; tools/README.rst says which tool runs each step.

FLOW_HOME ?= /opt/orfs/flow
include flow/settings.mk

BUILD ?= build
SYNTH_DIR ?= $(BUILD)/synth
FLOW_BUILD := $(BUILD)/layout
EQ_DIR := $(BUILD)/equivalence
SDC_FUNC := constraints/salamis_dlm.sdc
SDC_SHIFT := constraints/salamis_dlm_shift.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/synth.v

# a speed grade's constraints and settings, after those of the grade that it builds on
GRADE_BASE_fast_lp := fast
GRADE_BASE_tall := fast fast_lp
GRADE_SETTINGS := $(if $(GRADE),$(patsubst %,flow/%.mk,$(GRADE_BASE_$(GRADE)) $(GRADE)))
ifneq ($(GRADE),)
include $(GRADE_SETTINGS)
endif

# levels
# Release 1.0 is built from rtl/ in BUILD. A functional ECO (ECO=conjugate, release 1.1) is built by a second
# make in its own BUILD, from a patched copy of the RTL, bench and model, on the routed database of the
# release in RELEASE_BUILD. Release 1.2 (ECO=spares) adds spare cells and scan on the routed database of 1.1,
# with the sources and synthesis of 1.1 (ECO_SOURCE_BUILD and SYNTH_DIR). Release 1.3 (ECO=address) is a
# metal-only fix on the spares of 1.2, from its own copy of the sources with the patches of 1.1 and then those
# of eco/address/ applied. Release 2.0 (GRADE=fast) is the function of 1.3 laid out anew at 909 ps from that
# copy, with the outline and pins of 1.0, and its spares added by the stage of 1.2 (ECO=spares GRADE=fast).
# Release 2.1 (GRADE=fast_lp) is the grade with the power patch in eco/power/ applied last to its own copy, built
# the same way with its own settings. Release 3.0 (GRADE=tall) is 2.1 from 2.1's copy, laid out anew in a tall
# outline with its own plan, and its spares added the same way. Release 3.1 (ECO=grid GRADE=tall) adds the vias
# that 3.0's grid stage left out, on the routed database of 3.0 with its spares, and keeps its netlist.
ECO ?=
GRADE ?=
RELEASE_BUILD ?= $(BUILD)
ifeq ($(ECO)$(GRADE),)
RTL_SOURCES ?= $(sort $(wildcard rtl/*.v))
SIGNOFF_CONFIG := signoff/salamis_dlm.toml
else
ECO_SOURCE_BUILD ?= $(BUILD)
RTL_SOURCES ?= $(addprefix $(ECO_SOURCE_BUILD)/source/,$(sort $(wildcard rtl/*.v)))
SIGNOFF_CONFIG := $(if $(GRADE),signoff/salamis_dlm_$(GRADE)$(if $(filter grid,$(ECO)),-grid).toml,signoff/salamis_dlm-$(ECO).toml)
endif
ifneq ($(ECO),)
# release 1.1 keeps the release's scan chains, release 1.2 records its own and releases 1.3 and 3.1 keep those
# of the level before; the reset check runs on the routed netlist
SCAN_RECORD ?= $(if $(filter spares,$(ECO)),$(BUILD)/layout/spares_place.log,$(if $(filter address grid,$(ECO)),\
  $(RELEASE_BUILD)/layout/spares_place.log,$(RELEASE_BUILD)/layout/scan_stitch.log))
RESET_NETLIST ?= $(BUILD)/layout/final.v
RESET_PLUSARGS ?= +stitched
endif

# the netlist proved equal to the RTL: the placed one in CI, the ECO's routed one at its level
EQ_NETLIST ?= $(FLOW_BUILD)/$(if $(ECO),final,placed).v
GDS_FILE := $(FLOW_BUILD)/salamis_dlm.gds
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
CLOCK_DIR := $(BUILD)/clock
export SYNTH_NETLIST SDC_FUNC SDC_SHIFT FLOW_BUILD FLOW_HOME

# content stamps
# A step runs again only when the content of a prerequisite or a setting changes, not its date. The stamp
# holds the hash of both, and a step whose hash is unchanged only touches its stamp.
SETTING_NAMES := $(shell sed -n 's/^export \([A-Z_0-9]*\) .*/\1/p' flow/settings.mk $(GRADE_SETTINGS))
SETTINGS_TEXT = $(foreach name,$(SETTING_NAMES),$(name)=$($(name)))

define run_stamped
	@mkdir -p $(dir $(1))
	@hash=$$( { sha256sum $^; echo '$(SETTINGS_TEXT)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ] && ls $(3) > /dev/null 2>&1; then \
	  touch $(1); echo "$(notdir $(basename $(1))): inputs unchanged"; \
	else \
	  rm -f $(1); echo "$(notdir $(basename $(1))): running"; \
	  $(2) && echo "$$hash" > $(1); \
	fi
	@test -f $(1)
endef

LAYOUT_STAGES := floorplan power scan_swap scan_stitch place detail
stage_stamp = $(FLOW_BUILD)/$(1).stamp

.PHONY: synth floorplan place cts route eco gds handoff check-lef check-lef-fails picture clock-report clock-report-fails signoff \
  signoff-timing early equivalence check-floorplan check-floorplan-fails flow-ci clean-layout

synth: $(SYNTH_DIR)/synth.stamp
floorplan: $(call stage_stamp,power)
place: $(call stage_stamp,detail)
cts: $(call stage_stamp,cts)
route: $(call stage_stamp,route)
eco: $(call stage_stamp,eco)
gds: $(GDS_FILE)

# constraints and taps of the placed layout, in every mode and corner
early: $(call stage_stamp,detail)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/placed.def

# the project's floorplan and scan targets on the placed layout
# with the utilization of every other stage that has a layout
# An ECO level has no placement stage of its own, so its routed layout stands in for the placed one.
UTILIZATION_STAGES = floorplan scan cts final
PLACED_DEF := $(FLOW_BUILD)/$(if $(ECO),final,placed).def
# Release 1.2 is also held to its spare plan, against the cell area of 1.1. Release 1.3 keeps those sites and
# that area, and lists the spares that its fix uses.
SPARE_SITES_FILE = $(if $(filter address grid,$(ECO)),$(RELEASE_BUILD)/layout,$(FLOW_BUILD))/spare_sites.txt
SPARE_OPTIONS = $(if $(filter spares,$(ECO)),--spare-sites $(FLOW_BUILD)/spare_sites.txt --start-def $(RELEASE_BUILD)/layout/final.def) \
  $(if $(filter address,$(ECO)),--spare-sites $(SPARE_SITES_FILE) --start-def $(dir $(RELEASE_BUILD))eco/layout/final.def \
  --used-spares $(FLOW_BUILD)/used_spares.txt) \
  $(if $(filter grid,$(ECO)),--spare-sites $(SPARE_SITES_FILE) --start-def $(dir $(RELEASE_BUILD))layout/final.def)

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings.mk \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef $(SPARE_OPTIONS) $(if $(filter-out tall,$(GRADE)),--pins-def $(FLOORPLAN_DEF)) \
	  $(if $(OUTLINE_ASPECT),--aspect $(OUTLINE_ASPECT)) \
	  $(foreach stage,$(UTILIZATION_STAGES),$(if $(wildcard $(FLOW_BUILD)/$(stage).def),--stage $(stage)=$(FLOW_BUILD)/$(stage).def))

# the check must reject a layout that breaks the targets
check-floorplan-fails:
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan/bad_placed.def --settings flow/settings.mk \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef > $(BUILD)/check_floorplan_fails.txt
	cat $(BUILD)/check_floorplan_fails.txt
	grep -q '^FAIL utilization 0.109 is not within' $(BUILD)/check_floorplan_fails.txt
	$(MAKE) --no-print-directory spares-removed-fails spares-connected-fails spares-stitched-fails spares-unlisted-fails \
	  spares-open-fails spare-sites-rows-fails check-floorplan-pins-fails

# the pin comparison must reject a pin moved from its place in release 1.0
.PHONY: check-floorplan-pins-fails

check-floorplan-pins-fails:
	mkdir -p $(BUILD)/floorplan_fails
	python3 scripts/check_floorplan.py --pins-only --def tests/cases/floorplan/moved_pin.def \
	  --pins-def tests/cases/floorplan/pins_reference.def > $(BUILD)/floorplan_fails/moved_pin.txt; \
	  test $$? -eq 1 || { cat $(BUILD)/floorplan_fails/moved_pin.txt; exit 1; }
	grep '^FAIL pin scan_clk is at (25.516, 0.042) um, at (15.516, 0.042) um in ' $(BUILD)/floorplan_fails/moved_pin.txt

# the spare rules must reject a missing cluster, a connected spare output and a spare flip-flop on a chain
SPARE_CASES := tests/cases/spares
SPARE_CHECK = python3 scripts/check_floorplan.py --settings flow/settings.mk \
  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --spare-sites $(SPARE_CASES)/sites.txt

.PHONY: spares-removed-fails spares-connected-fails spares-stitched-fails spares-trace-fails spares-unlisted-fails \
  spares-open-fails spare-sites-rows-fails

spares-removed-fails:
	mkdir -p $(BUILD)/spares_fails
	$(SPARE_CHECK) --def $(SPARE_CASES)/removed_cluster.def > $(BUILD)/spares_fails/removed_cluster.txt; \
	  test $$? -eq 1 || { cat $(BUILD)/spares_fails/removed_cluster.txt; exit 1; }
	grep '^FAIL cluster spare_c02 is missing' $(BUILD)/spares_fails/removed_cluster.txt

spares-connected-fails:
	mkdir -p $(BUILD)/spares_fails
	$(SPARE_CHECK) --def $(SPARE_CASES)/connected_output.def > $(BUILD)/spares_fails/connected_output.txt; \
	  test $$? -eq 1 || { cat $(BUILD)/spares_fails/connected_output.txt; exit 1; }
	grep '^FAIL spare_c00_nand0 output Y drives chain0_stage1 D' $(BUILD)/spares_fails/connected_output.txt

spares-stitched-fails:
	mkdir -p $(BUILD)/spares_fails
	$(SPARE_CHECK) --def $(SPARE_CASES)/stitched_spare.def > $(BUILD)/spares_fails/stitched_spare.txt; \
	  test $$? -eq 1 || { cat $(BUILD)/spares_fails/stitched_spare.txt; exit 1; }
	grep '^FAIL spare_c01_flop0 is on chain 3' $(BUILD)/spares_fails/stitched_spare.txt

# the spare rules of a metal fix must reject a spare that drives logic unlisted, and a listed spare left open
spares-unlisted-fails:
	mkdir -p $(BUILD)/spares_fails
	$(SPARE_CHECK) --def $(SPARE_CASES)/used_unlisted.def --used-spares $(SPARE_CASES)/used.txt \
	  > $(BUILD)/spares_fails/used_unlisted.txt; \
	  test $$? -eq 1 || { cat $(BUILD)/spares_fails/used_unlisted.txt; exit 1; }
	grep '^FAIL spare_c01_inv0 output Y drives chain3_stage1 D on net eco_stray' $(BUILD)/spares_fails/used_unlisted.txt

spares-open-fails:
	mkdir -p $(BUILD)/spares_fails
	$(SPARE_CHECK) --def $(SPARE_CASES)/used.def --used-spares $(SPARE_CASES)/used_open.txt \
	  > $(BUILD)/spares_fails/used_open.txt; \
	  test $$? -eq 1 || { cat $(BUILD)/spares_fails/used_open.txt; exit 1; }
	grep '^FAIL spare_c01_xor is listed as used but its output is open' $(BUILD)/spares_fails/used_open.txt

# the site search must reject rows off a common pitch
spare-sites-rows-fails:
	mkdir -p $(BUILD)/spares_fails
	python3 scripts/spare_sites.py --def $(SPARE_CASES)/uneven_rows.def --settings flow/settings.mk \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --out $(BUILD)/spares_fails/uneven_sites.txt \
	  > $(BUILD)/spares_fails/uneven_rows.txt 2>&1; \
	  test $$? -eq 1 || { cat $(BUILD)/spares_fails/uneven_rows.txt; exit 1; }
	grep 'row at y 2720 is off the pitch of 270 from the row at y 2160' $(BUILD)/spares_fails/uneven_rows.txt

# the scan chain tracer must reject a spare flip-flop on a chain
spares-trace-fails:
	mkdir -p $(BUILD)/spares_fails
	python3 scripts/scan_chains.py $(SPARE_CASES)/stitched_spare.v > $(BUILD)/spares_fails/trace.txt; \
	  test $$? -eq 1 || { cat $(BUILD)/spares_fails/trace.txt; exit 1; }
	grep '^scan chains: spare_c00_flop0 is on chain 3' $(BUILD)/spares_fails/trace.txt

# SLVT share of the placed cells
SLVT_DEF ?= $(FLOW_BUILD)/placed.def

.PHONY: check-slvt check-slvt-fails own-checks own-checks-fails

check-slvt: $(SLVT_DEF)
	python3 scripts/check_slvt.py $(SLVT_DEF)

# exit 1 is a failed limit, where 2 would be a layout that can't be read
check-slvt-fails:
	python3 scripts/check_slvt.py tests/cases/slvt/too_many_slvt.def; test $$? -eq 1

# the project's own sign-off scripts: scan shift through every chain, known outputs after reset, SLVT share
own-checks: scan-shift reset-known check-slvt

own-checks-fails: scan-shift-fails spares-trace-fails reset-known-fails check-slvt-fails

# GDS: the routed DEF merged with the cells' layouts; the macros stay empty black boxes
$(GDS_FILE): flow/gds.py $(FLOW_BUILD)/final.def
	klayout -zz -r flow/gds.py -rd def_file=$(FLOW_BUILD)/final.def -rd gds_file=$@ > $(FLOW_BUILD)/gds.log 2>&1 || \
	  { tail -5 $(FLOW_BUILD)/gds.log; rm -f $@; exit 1; }

# hand-off views of the routed layout
# The layout tool writes the abstract, netlist and parasitics once, and a timing model for each mode and corner
# (tools/tools.mk). There is no shift view at TT, because shift mode is judged at SS and FF only.
HANDOFF_VIEWS := func_ss func_tt func_ff shift_ss shift_ff
HANDOFF_CORNERS_func := ss tt ff
HANDOFF_CORNERS_shift := ss ff

handoff: $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_WORK)/model_$(view).stamp) $(HANDOFF_DIR)/salamis_dlm_func.sdc \
  $(HANDOFF_DIR)/salamis_dlm_shift.sdc $(HANDOFF_DIR)/salamis_dlm.gds clock-report \
  $(if $(filter spares address grid,$(ECO)),$(HANDOFF_DIR)/salamis_dlm_spares.txt) \
  $(if $(filter address grid,$(ECO)),$(HANDOFF_DIR)/salamis_dlm_mask_layers.txt)
	cp $(CLOCK_DIR)/report.txt $(HANDOFF_DIR)/salamis_dlm_clock_tree.rpt
	cp $(CLOCK_DIR)/measurements.tsv $(HANDOFF_DIR)/salamis_dlm_clock_tree.tsv
	ls -l $(HANDOFF_DIR)

# the spare cells for a later metal-only fix, listed by the floorplan check, which judges them in check-floorplan
$(HANDOFF_DIR)/salamis_dlm_spares.txt: scripts/check_floorplan.py $(FLOW_BUILD)/final.def $(SPARE_SITES_FILE) \
  $(if $(filter address,$(ECO)),$(FLOW_BUILD)/used_spares.txt)
	@mkdir -p $(@D)
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/final.def --settings flow/settings.mk \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef $(SPARE_OPTIONS) --spare-list $@ > $(FLOW_BUILD)/spare_list.log || true
	test -s $@

$(HANDOFF_DIR)/salamis_dlm.gds: $(GDS_FILE)
	@mkdir -p $(@D)
	cp $< $@

# standalone SDCs
# Each clock's reference register is found by the timer with the mode's corners loaded, and the project SDC is
# written out with the port budgets tied to it. The layout tool's own at_mean_arrival picked other registers
# than the sign-off timer does on the same parasitics, so this step runs in OpenSTA.
reference_command = VIEW_CORNERS="$(HANDOFF_CORNERS_$(1))" VIEW_SDC=$(2) HANDOFF_DIR=$(HANDOFF_DIR) \
  REFERENCE_FILE=$(HANDOFF_WORK)/reference_$(1).txt \
  sta -no_init -no_splash -threads $(THREADS) -exit flow/handoff_reference.tcl > $(HANDOFF_WORK)/reference_$(1).log 2>&1

$(HANDOFF_WORK)/reference_func.stamp: flow/handoff_reference.tcl flow/handoff_libraries.tcl $(HANDOFF_WORK)/layout.stamp $(SDC_FUNC)
	$(call run_stamped,$@,$(call reference_command,func,$(SDC_FUNC)),$(HANDOFF_WORK)/reference_func.txt)

$(HANDOFF_WORK)/reference_shift.stamp: flow/handoff_reference.tcl flow/handoff_libraries.tcl $(HANDOFF_WORK)/layout.stamp $(SDC_SHIFT)
	$(call run_stamped,$@,$(call reference_command,shift,$(SDC_SHIFT)),$(HANDOFF_WORK)/reference_shift.txt)

$(HANDOFF_DIR)/salamis_dlm_func.sdc: scripts/handoff_sdc.py $(SDC_FUNC) $(HANDOFF_WORK)/reference_func.stamp
	python3 scripts/handoff_sdc.py --sdc $(SDC_FUNC) --references $(HANDOFF_WORK)/reference_func.txt --out $@

$(HANDOFF_DIR)/salamis_dlm_shift.sdc: scripts/handoff_sdc.py $(SDC_SHIFT) $(HANDOFF_WORK)/reference_shift.stamp
	python3 scripts/handoff_sdc.py --sdc $(SDC_SHIFT) --references $(HANDOFF_WORK)/reference_shift.txt --out $@

# the timing models take the standalone SDCs without the driving cell, which would count into every arc
$(HANDOFF_WORK)/views_%.sdc: $(HANDOFF_DIR)/salamis_dlm_%.sdc
	sed '/set_driving_cell/d' $< > $@

# M7 bands open and M7 supply pins in the abstract, and for a grade the outline and pins of release 1.3's, or
# for the tall derivative the pins' edges and order of release 2.1's
LEF_REFERENCE ?=

LEF_ORDER_REFERENCE ?=

check-lef: $(HANDOFF_DIR)/salamis_dlm.lef
	python3 scripts/check_lef.py --settings flow/settings.mk $(HANDOFF_DIR)/salamis_dlm.lef \
	  $(if $(LEF_REFERENCE),--same-as $(LEF_REFERENCE)) $(if $(LEF_ORDER_REFERENCE),--same-order-as $(LEF_ORDER_REFERENCE))

# the check must reject an obstruction across a band and a missing VSS pin; exit 2 would be a LEF it can't read
check-lef-fails:
	mkdir -p $(BUILD)/check_lef
	python3 scripts/check_lef.py --settings flow/settings.mk tests/cases/lef/band_obstruction.lef \
	  > $(BUILD)/check_lef/band.txt; test $$? -eq 1 || { cat $(BUILD)/check_lef/band.txt; exit 1; }
	grep '^M7 band 2 (60.000 to 70.000 um): obstruction' $(BUILD)/check_lef/band.txt
	python3 scripts/check_lef.py --settings flow/settings.mk tests/cases/lef/no_vss_pin.lef \
	  > $(BUILD)/check_lef/vss.txt; test $$? -eq 1 || { cat $(BUILD)/check_lef/vss.txt; exit 1; }
	grep '^no VSS pin of USE GROUND on M7' $(BUILD)/check_lef/vss.txt
	python3 scripts/check_lef.py --settings flow/settings.mk tests/cases/lef/moved_clock_pin.lef \
	  --same-as tests/cases/lef/band_obstruction.lef > $(BUILD)/check_lef/moved.txt; \
	  test $$? -eq 1 || { cat $(BUILD)/check_lef/moved.txt; exit 1; }
	grep "^pin core_clk: M4 0.000 96.112 0.084 96.136, the reference's M4 0.000 86.112" $(BUILD)/check_lef/moved.txt

# the order comparison must reject two pins swapped on an edge and a pin moved to another edge
.PHONY: check-lef-order-fails

check-lef-order-fails:
	mkdir -p $(BUILD)/check_lef
	python3 scripts/check_lef.py --settings flow/settings.mk tests/cases/lef/pin_order_tall.lef \
	  --same-order-as tests/cases/lef/pin_order_reference.lef
	python3 scripts/check_lef.py --settings flow/settings.mk tests/cases/lef/pin_order_swapped.lef \
	  --same-order-as tests/cases/lef/pin_order_reference.lef > $(BUILD)/check_lef/swapped.txt; \
	  test $$? -eq 1 || { cat $(BUILD)/check_lef/swapped.txt; exit 1; }
	grep "^pin s_axis_tready: 3rd of 4 along the west edge from the south, the reference's 2nd" $(BUILD)/check_lef/swapped.txt
	python3 scripts/check_lef.py --settings flow/settings.mk tests/cases/lef/pin_order_other_edge.lef \
	  --same-order-as tests/cases/lef/pin_order_reference.lef > $(BUILD)/check_lef/other_edge.txt; \
	  test $$? -eq 1 || { cat $(BUILD)/check_lef/other_edge.txt; exit 1; }
	grep "^pin m_dfe_tdata\[41\]: west edge, the reference's east" $(BUILD)/check_lef/other_edge.txt

# density and spread of each region's cells in the placed layout
.PHONY: region-spread region-spread-fails

REGION_SPREAD_DEF ?= $(FLOW_BUILD)/placed.def
REGIONS := map=u_axis_rx.*,u_config.*,u_frame_sched.*,u_map_writer.*,u_map_buffer.* generator=u_perm_gen.*,u_pilot.* \
  ifft_front=u_ifft_front.* ifft_back=u_ifft_back.* output=u_cp_buffer.*,u_out_fifo.*,u_dfe_tx.*

region-spread: $(REGION_SPREAD_DEF)
	python3 scripts/region_spread.py --def $(REGION_SPREAD_DEF) --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	  $(addprefix --region ,$(REGIONS)) --tsv $(FLOW_BUILD)/region_spread.tsv > $(FLOW_BUILD)/region_spread.txt; \
	  status=$$?; cat $(FLOW_BUILD)/region_spread.txt; exit $$status

# the report must stop on an unknown master and on a region without cells
region-spread-fails:
	mkdir -p $(BUILD)/region_spread_fails
	python3 scripts/region_spread.py --def tests/cases/region_spread/unknown_master.def \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --region all=u_* > $(BUILD)/region_spread_fails/unknown.txt 2>&1; \
	  test $$? -eq 2 || { cat $(BUILD)/region_spread_fails/unknown.txt; exit 1; }
	grep 'unknown master SDFHx9_ASAP7_75t_R' $(BUILD)/region_spread_fails/unknown.txt
	python3 scripts/region_spread.py --def tests/cases/region_spread/small_layout.def \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --region none=u_none.* > $(BUILD)/region_spread_fails/none.txt 2>&1; \
	  test $$? -eq 2 || { cat $(BUILD)/region_spread_fails/none.txt; exit 1; }
	grep 'matches no standard cell' $(BUILD)/region_spread_fails/none.txt
	python3 scripts/region_spread.py --def tests/cases/region_spread/small_layout.def --bin 5 \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --region left=u_left.* --region right=u_right.* \
	  > $(BUILD)/region_spread_fails/small.txt
	grep -E '^left +3 +2 +0 +0\.8 +3\.5 +8\.7 +1\.9 +5\.0 +8\.3 +9\.2 +1\.4 +0\.5 +2 +0\.030 +0\.017$$' \
	  $(BUILD)/region_spread_fails/small.txt
	grep '^all cells: peak bin density 0.030 in the 5 um bin at (0, 5), utilization 0.008 ' $(BUILD)/region_spread_fails/small.txt

# the tall plan must stop on a core too narrow for its bands
.PHONY: tall-floorplan-fails floorplan-overrun

tall-floorplan-fails:
	$(TALL_MAKE) floorplan-overrun

floorplan-overrun: $(SYNTH_NETLIST)
	mkdir -p $(BUILD)/overrun
	CORE_SITES=3000 FLOW_BUILD=$(BUILD)/overrun $(call layout_script,flow/floorplan.tcl) > $(BUILD)/overrun/floorplan.log 2>&1; \
	  test $$? -ne 0 || { tail -20 $(BUILD)/overrun/floorplan.log; exit 1; }
	grep '^north band: 162.32 of 162.00 um' $(BUILD)/overrun/floorplan.log
	grep '^ERROR north band overruns the core by 0.32 um' $(BUILD)/overrun/floorplan.log
	grep '^ERROR south band overruns the core by 5.72 um' $(BUILD)/overrun/floorplan.log

# supply straps of one net that cross on M5 and M6 without a via, on the routed layout of every level
.PHONY: grid-crossings grid-vias grid-vias-fails grid-stop-fails netlist-same lef-same

grid-crossings: $(FLOW_BUILD)/final.odb
	GRID_DB=$(FLOW_BUILD)/final.odb $(call layout_script,flow/grid_check.tcl) > $(FLOW_BUILD)/grid_crossings.log 2>&1; \
	  grep '^open crossing' $(FLOW_BUILD)/grid_crossings.log > $(FLOW_BUILD)/grid_crossings.txt; \
	  cat $(FLOW_BUILD)/grid_crossings.txt; grep -q '^open crossings M5-M6: [0-9][0-9]*$$' $(FLOW_BUILD)/grid_crossings.txt

# release 3.1 must leave none
grid-vias: $(FLOW_BUILD)/final.odb
	GRID_DB=$(FLOW_BUILD)/final.odb $(call layout_script,flow/grid_check.tcl) > $(FLOW_BUILD)/grid_vias.txt 2>&1; \
	  status=$$?; grep '^open crossing' $(FLOW_BUILD)/grid_vias.txt; test $$status -eq 0
	grep -q '^open crossings M5-M6: 0$$' $(FLOW_BUILD)/grid_vias.txt

# the check must find the 12 crossings of release 3.0, in its routed database or in the grid stage's
GRID_FAILS_DB ?= $(RELEASE_BUILD)/layout/final.odb

grid-vias-fails:
	mkdir -p $(BUILD)/grid_fails
	GRID_DB=$(GRID_FAILS_DB) $(call layout_script,flow/grid_check.tcl) > $(BUILD)/grid_fails/open.txt 2>&1; \
	  test $$? -eq 1 || { tail -20 $(BUILD)/grid_fails/open.txt; exit 1; }
	grep '^open crossing VSS M5-M6 at (106.884, 164.400) to (107.004, 164.412), overlap 0.120 x 0.012 um$$' \
	  $(BUILD)/grid_fails/open.txt
	grep '^open crossings M5-M6: 12$$' $(BUILD)/grid_fails/open.txt

# with GRID_OPEN_CROSSINGS = stop, the grid stage must stop on the floorplan of release 3.0, in a folder of its
# own
GRID_STOP_FLOORPLAN = $(if $(filter grid,$(ECO)),$(dir $(RELEASE_BUILD))layout,$(FLOW_BUILD))/floorplan.odb

grid-stop-fails:
	rm -rf $(BUILD)/grid_stop && mkdir -p $(BUILD)/grid_stop
	cp $(GRID_STOP_FLOORPLAN) $(BUILD)/grid_stop/floorplan.odb
	GRID_OPEN_CROSSINGS=stop FLOW_BUILD=$(BUILD)/grid_stop $(call layout_script,flow/power.tcl) \
	  > $(BUILD)/grid_stop/power.log 2>&1; test $$? -ne 0 || { tail -20 $(BUILD)/grid_stop/power.log; exit 1; }
	grep '12 crossings of M5 and M6 supply straps have no via' $(BUILD)/grid_stop/power.log
	test ! -f $(BUILD)/grid_stop/power.odb

# release 3.1 keeps the routed netlist and the abstract of 3.0
netlist-same: $(FLOW_BUILD)/final.v
	cmp $(FLOW_BUILD)/final.v $(RELEASE_BUILD)/layout/final.v
	@echo "routed netlist: byte for byte that of $(RELEASE_BUILD)/layout/final.v"

# Where the abstracts differ, the part ahead of the obstructions and each layer's obstructions are compared
# apart, to show where.
LEF_BEFORE = $(RELEASE_BUILD)/handoff/salamis_dlm.lef

lef-same: $(HANDOFF_DIR)/salamis_dlm.lef
	@if cmp -s $(HANDOFF_DIR)/salamis_dlm.lef $(LEF_BEFORE); then \
	  echo "abstract: byte for byte that of $(LEF_BEFORE)"; exit 0; fi; \
	sed '/^  OBS/,$$d' $(LEF_BEFORE) > $(FLOW_BUILD)/lef_before.head; \
	sed '/^  OBS/,$$d' $(HANDOFF_DIR)/salamis_dlm.lef > $(FLOW_BUILD)/lef_after.head; \
	if cmp -s $(FLOW_BUILD)/lef_before.head $(FLOW_BUILD)/lef_after.head; then \
	  echo "abstract: differs from $(LEF_BEFORE); size, pins and supply pins equal"; \
	else echo "abstract: differs from $(LEF_BEFORE) ahead of its obstructions"; fi; \
	for side in before:$(LEF_BEFORE) after:$(HANDOFF_DIR)/salamis_dlm.lef; do \
	  awk '/^  OBS/ { obs = 1 } obs && /LAYER/ { layer = $$2 } obs && /RECT/ { print layer, $$2, $$3, $$4, $$5 }' \
	    $${side#*:} | sort > $(FLOW_BUILD)/lef_$${side%%:*}.obs; done; \
	comm -23 $(FLOW_BUILD)/lef_before.obs $(FLOW_BUILD)/lef_after.obs | awk '{ print $$1 }' | sort | uniq -c | \
	  awk '{ print "obstructions on " $$2 ": " $$1 " rectangles only before" }'; \
	comm -13 $(FLOW_BUILD)/lef_before.obs $(FLOW_BUILD)/lef_after.obs | awk '{ print $$1 }' | sort | uniq -c | \
	  awk '{ print "obstructions on " $$2 ": " $$1 " rectangles only after" }'; \
	exit 1

# picture of the routed layout, with the cells that an ECO added marked
# Release 1.3 marks its used spares and the routes of the fix, and gets a picture of that area too.
# Release 3.1 marks the via arrays that it added, and gets a picture of that area too.
MARKS_FILE = $(FLOW_BUILD)/$(if $(filter address,$(ECO)),fix_marks,$(if $(filter grid,$(ECO)),grid_marks,marks)).txt

picture: $(GDS_FILE) flow/picture.py $(if $(ECO),clock-routing) $(if $(filter address,$(ECO)),$(FLOW_BUILD)/fix_marks.txt)
	klayout -zz -r flow/picture.py -rd gds_file=$(GDS_FILE) -rd png_file=$(FLOW_BUILD)/layout.png \
	  $(if $(ECO),-rd marks_file=$(MARKS_FILE)) \
	  $(if $(filter address grid,$(ECO)),-rd zoom_file=$(FLOW_BUILD)/layout_zoom.png) \
	  > $(FLOW_BUILD)/picture.log 2>&1

$(FLOW_BUILD)/fix_marks.txt: scripts/route_marks.py $(FLOW_BUILD)/final.def $(FLOW_BUILD)/fix_nets.txt $(FLOW_BUILD)/used_spares.txt
	python3 scripts/route_marks.py --def $(FLOW_BUILD)/final.def --nets $(FLOW_BUILD)/fix_nets.txt \
	  --cells $(FLOW_BUILD)/used_spares.txt --out $@

# the ECO's clock nets against the release's: new sinks and what the router moved
.PHONY: clock-routing

clock-routing: $(FLOW_BUILD)/final.def
	python3 scripts/clock_routing.py --before $(RELEASE_BUILD)/layout/final.def --after $(FLOW_BUILD)/final.def \
	  --marks $(FLOW_BUILD)/marks.txt > $(FLOW_BUILD)/clock_routing.txt; status=$$?; cat $(FLOW_BUILD)/clock_routing.txt; exit $$status

# insertion and skew by region at every corner and mode, and the region_enable group
clock-report: $(FLOW_BUILD)/final.def
	@mkdir -p $(CLOCK_DIR)
	python3 scripts/clock_report.py --def $(FLOW_BUILD)/final.def --work $(CLOCK_DIR) \
	  --measurements $(CLOCK_DIR)/measurements.tsv > $(CLOCK_DIR)/report.txt; status=$$?; cat $(CLOCK_DIR)/report.txt; exit $$status

# the report must reject a region that arrives late, and a clock gate below the regions that misses hold at its
# enable
clock-report-fails:
	! python3 scripts/clock_report.py --measurements tests/cases/clock/late_region.tsv > $(BUILD)/clock_report_fails.txt
	cat $(BUILD)/clock_report_fails.txt
	grep -q '^func/slow/core_clk: insertion .* over 350' $(BUILD)/clock_report_fails.txt
	! python3 scripts/clock_report.py --measurements tests/cases/clock/gate_enable.tsv > $(BUILD)/clock_report_gate_fails.txt
	cat $(BUILD)/clock_report_gate_fails.txt
	grep -q '^gate_enable/fast/u_ifft_back.clockgate.*: slack below 0' $(BUILD)/clock_report_gate_fails.txt

# the whole sign-off on the routed layout, with the project's own checks, the hand-off views and the picture
# beside it; SIGNOFF_ARGS=--record after a change that moves the recorded figures
# Each level is built in its own build folder on the routed database of the level before, and judged while
# the next one is built: the release, the ECO of release 1.1 (ECO_SIGNOFF_ARGS=--record records it alone),
# release 1.2 (SPARES_SIGNOFF_ARGS) and release 1.3 (ADDRESS_SIGNOFF_ARGS).
SIGNOFF_ARGS ?=
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
SPARES_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
ADDRESS_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
FAST_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
LP_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
TALL_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
GRID_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
ECO_NAME := conjugate
ECO_MAKE = $(MAKE) --no-print-directory ECO=$(ECO_NAME) BUILD=$(BUILD)/eco RELEASE_BUILD=$(BUILD)
SPARES_MAKE = $(MAKE) --no-print-directory ECO=spares BUILD=$(BUILD)/spares RELEASE_BUILD=$(BUILD)/eco \
  ECO_SOURCE_BUILD=$(BUILD)/eco SYNTH_DIR=$(BUILD)/eco/synth
ADDRESS_MAKE = $(MAKE) --no-print-directory ECO=address BUILD=$(BUILD)/address RELEASE_BUILD=$(BUILD)/spares
# release 2.0: the grade's own layout, and its spares added on the routed database by the stage of 1.2
FAST_MAKE = $(MAKE) --no-print-directory GRADE=fast BUILD=$(BUILD)/fast FLOORPLAN_DEF=$(BUILD)/layout/final.def \
  RELEASE_PLACED=$(BUILD)/layout/placed.odb
FAST_SPARES_MAKE = $(MAKE) --no-print-directory GRADE=fast ECO=spares BUILD=$(BUILD)/fast/spares \
  RELEASE_BUILD=$(BUILD)/fast ECO_SOURCE_BUILD=$(BUILD)/fast SYNTH_DIR=$(BUILD)/fast/synth \
  FLOORPLAN_DEF=$(BUILD)/layout/final.def LEF_REFERENCE=$(BUILD)/address/handoff/salamis_dlm.lef
# release 2.1: the same two steps from its own copy, with the abstract of 2.0 as the reference
LP_MAKE = $(MAKE) --no-print-directory GRADE=fast_lp BUILD=$(BUILD)/fast_lp FLOORPLAN_DEF=$(BUILD)/layout/final.def \
  RELEASE_PLACED=$(BUILD)/fast/layout/placed.odb
LP_SPARES_MAKE = $(MAKE) --no-print-directory GRADE=fast_lp ECO=spares BUILD=$(BUILD)/fast_lp/spares \
  RELEASE_BUILD=$(BUILD)/fast_lp ECO_SOURCE_BUILD=$(BUILD)/fast_lp SYNTH_DIR=$(BUILD)/fast_lp/synth \
  FLOORPLAN_DEF=$(BUILD)/layout/final.def LEF_REFERENCE=$(BUILD)/fast/spares/handoff/salamis_dlm.lef \
  POWER_REFERENCE=$(BUILD)/fast/spares/signoff/power_full/report.json
# release 3.0: its own layout from the source copy of 2.1, its spares, and the abstract and power of 2.1 as the
# references
TALL_MAKE = $(MAKE) --no-print-directory GRADE=tall BUILD=$(BUILD)/tall ECO_SOURCE_BUILD=$(BUILD)/fast_lp \
  FLOORPLAN_DEF=$(BUILD)/layout/final.def RELEASE_PLACED=$(BUILD)/fast_lp/layout/placed.odb
TALL_SPARES_MAKE = $(MAKE) --no-print-directory GRADE=tall ECO=spares BUILD=$(BUILD)/tall/spares \
  RELEASE_BUILD=$(BUILD)/tall ECO_SOURCE_BUILD=$(BUILD)/fast_lp SYNTH_DIR=$(BUILD)/tall/synth \
  FLOORPLAN_DEF=$(BUILD)/layout/final.def LEF_ORDER_REFERENCE=$(BUILD)/fast_lp/spares/handoff/salamis_dlm.lef \
  POWER_REFERENCE=$(BUILD)/fast_lp/spares/signoff/power_full/report.json POWER_SHARE=1.05 POWER_CELLS_SHARE=1.05
# release 3.1: the grid fix on the routed database of 3.0 with its spares, held to 3.0's abstract and netlist,
# and to its power within 0.1 %, which allows for the extraction's coupling to the new M5 pieces
GRID_MAKE = $(MAKE) --no-print-directory GRADE=tall ECO=grid BUILD=$(BUILD)/tall/grid RELEASE_BUILD=$(BUILD)/tall/spares \
  ECO_SOURCE_BUILD=$(BUILD)/fast_lp SYNTH_DIR=$(BUILD)/tall/synth FLOORPLAN_DEF=$(BUILD)/layout/final.def \
  LEF_REFERENCE=$(BUILD)/tall/spares/handoff/salamis_dlm.lef \
  POWER_REFERENCE=$(BUILD)/tall/spares/signoff/power_full/report.json POWER_SHARE=1.001 POWER_CELLS_SHARE=1.001

.PHONY: signoff-level eco-source eco-cones eco-ci spare-sites

# the grade's floorplan reads the outline and pins of release 1.0
ifneq ($(GRADE),)
ifeq ($(ECO),)
$(FLOW_BUILD)/floorplan.stamp: $(FLOORPLAN_DEF) $(GRADE_SETTINGS) $(FLOORPLAN_PLAN)
endif
endif

# levels in order, with the make and the build folder of each
SIGNOFF_LEVELS := release eco spares address fast lp tall grid
LEVEL_MAKE_release = $(MAKE) --no-print-directory
LEVEL_MAKE_eco = $(ECO_MAKE) SIGNOFF_ARGS="$(ECO_SIGNOFF_ARGS)"
LEVEL_MAKE_spares = $(SPARES_MAKE) SIGNOFF_ARGS="$(SPARES_SIGNOFF_ARGS)"
LEVEL_MAKE_address = $(ADDRESS_MAKE) SIGNOFF_ARGS="$(ADDRESS_SIGNOFF_ARGS)"
LEVEL_MAKE_fast = $(FAST_SPARES_MAKE) SIGNOFF_ARGS="$(FAST_SIGNOFF_ARGS)"
LEVEL_MAKE_lp = $(LP_SPARES_MAKE) SIGNOFF_ARGS="$(LP_SIGNOFF_ARGS)"
LEVEL_MAKE_tall = $(TALL_SPARES_MAKE) SIGNOFF_ARGS="$(TALL_SIGNOFF_ARGS)"
LEVEL_MAKE_grid = $(GRID_MAKE) SIGNOFF_ARGS="$(GRID_SIGNOFF_ARGS)"
LEVEL_BUILD_release = $(BUILD)
LEVEL_BUILD_eco = $(BUILD)/eco
LEVEL_BUILD_spares = $(BUILD)/spares
LEVEL_BUILD_address = $(BUILD)/address
LEVEL_BUILD_fast = $(BUILD)/fast/spares
LEVEL_BUILD_lp = $(BUILD)/fast_lp/spares
LEVEL_BUILD_tall = $(BUILD)/tall/spares
LEVEL_BUILD_grid = $(BUILD)/tall/grid
# the grade's own layout comes first, then its spares
LEVEL_FIRST_fast = $(FAST_MAKE) $(BUILD)/fast/layout/final.odb &&
LEVEL_FIRST_lp = $(LP_MAKE) $(BUILD)/fast_lp/layout/final.odb &&
LEVEL_FIRST_tall = $(TALL_MAKE) $(BUILD)/tall/layout/final.odb &&
SIGNOFF_RECORDS = $(BUILD)/signoff_records

# cores and jobs
# One whole sign-off run goes at a time. The sign-off command sizes its parallel steps to 80% of the machine's
# memory as if it ran alone, and a whole run peaks at 10 to 20 GB of the 48 GiB, so two at once could run the
# machine out of memory. The level's own checks (a power run peaks at 4.2 GB, a clock report session at
# 1.4 GB) and the next level's build run beside it, on the cores that SIGNOFF_JOBS leave.
SIGNOFF_JOBS ?= 8
CHECK_JOBS ?= 3
check_cores = $$(python3 -c 'import os; cores = sorted(os.sched_getaffinity(0)); print(*(cores[$(SIGNOFF_JOBS):] or cores), sep=",")')

.PHONY: $(foreach level,$(SIGNOFF_LEVELS),signoff-routed-$(level) signoff-judged-$(level))

# one line for each level in signoff_times.txt: when it was built and judged, each step's exit status and
# the verdict
signoff:
	@rm -rf $(SIGNOFF_RECORDS) $(BUILD)/signoff_times.txt
	@mkdir -p $(SIGNOFF_RECORDS)
	-$(MAKE) --no-print-directory -k -j 3 --output-sync=recurse $(addprefix signoff-judged-,$(SIGNOFF_LEVELS)) signoff-mutants
	@status=0; for entry in $(foreach level,$(SIGNOFF_LEVELS),$(level):$(LEVEL_BUILD_$(level))); do \
	  level=$${entry%%:*}; folder=$${entry#*:}; line=$$(printf '%-16s' $$folder); \
	  for step in routed judged; do \
	    if [ -f $(SIGNOFF_RECORDS)/$$level.$$step ]; then \
	      read start end code < $(SIGNOFF_RECORDS)/$$level.$$step; \
	      line="$$line $$step $$(date -d @$$start +%T) to $$(date -d @$$end +%T), exit $$code;"; \
	      [ $$code -eq 0 ] || status=1; \
	    else line="$$line not $$step;"; status=1; fi; \
	  done; \
	  if [ -f $(SIGNOFF_RECORDS)/$$level.judged ]; then \
	    line="$$line $$(grep -o '^SIGNOFF [A-Z]*' $$folder/signoff.log | tail -1)"; fi; \
	  echo "$$line" >> $(BUILD)/signoff_times.txt; \
	done; \
	if [ -f $(SIGNOFF_RECORDS)/mutants ]; then read start end code < $(SIGNOFF_RECORDS)/mutants; \
	  echo "mutants of the 1.1 and 1.3 patches $$(date -d @$$start +%T) to $$(date -d @$$end +%T), exit $$code" >> $(BUILD)/signoff_times.txt; \
	  [ $$code -eq 0 ] || status=1; \
	else echo "mutants of the 1.1 and 1.3 patches not run" >> $(BUILD)/signoff_times.txt; status=1; fi; \
	cat $(BUILD)/signoff_times.txt; exit $$status

# the mutants of the 1.1 and 1.3 patches, which CI leaves out, once their sources are built, on the cores that
# the sign-off runs leave
.PHONY: signoff-mutants

signoff-mutants: signoff-routed-address
	@start=$$(date +%s); taskset -c $(check_cores) $(MAKE) --no-print-directory eco-mutants address-mutants; status=$$?; \
	echo "$$start $$(date +%s) $$status" > $(SIGNOFF_RECORDS)/mutants

# each level on the routed database of the one before, and one level judged at a time
signoff-routed-eco: signoff-routed-release
signoff-routed-spares: signoff-routed-eco
signoff-routed-address: signoff-routed-spares
signoff-routed-fast: signoff-routed-address
signoff-routed-lp: signoff-routed-fast
signoff-routed-tall: signoff-routed-lp
signoff-routed-grid: signoff-routed-tall
signoff-judged-eco: signoff-judged-release
signoff-judged-spares: signoff-judged-eco
signoff-judged-address: signoff-judged-spares
signoff-judged-fast: signoff-judged-address
signoff-judged-lp: signoff-judged-fast
signoff-judged-tall: signoff-judged-lp
signoff-judged-grid: signoff-judged-tall

$(addprefix signoff-routed-,$(SIGNOFF_LEVELS)): signoff-routed-%:
	@start=$$(date +%s); taskset -c $(check_cores) sh -c '$(LEVEL_FIRST_$*) $(LEVEL_MAKE_$*) $(LEVEL_BUILD_$*)/layout/final.odb'; status=$$?; \
	echo "$$start $$(date +%s) $$status" > $(SIGNOFF_RECORDS)/$*.routed; exit $$status

# A judged level always ends well, so that the next one is judged too, and its record holds the exit status.
$(addprefix signoff-judged-,$(SIGNOFF_LEVELS)): signoff-judged-%: signoff-routed-%
	@rm -f $(LEVEL_BUILD_$*)/signoff.log; start=$$(date +%s); $(LEVEL_MAKE_$*) signoff-level; status=$$?; \
	echo "$$start $$(date +%s) $$status" > $(SIGNOFF_RECORDS)/$*.judged

# the level's own checks, the longest first, on the cores that the sign-off run leaves
# The make of the checks is named through CHECK_MAKE, so that make -n prints the sign-off run's line rather than
# running it.
LEVEL_CHECKS = power-ratio clock-report $(if $(filter spares,$(ECO)),$(if $(GRADE),,register-paths)) handoff \
  $(if $(filter grid,$(ECO)),netlist-same lef-same grid-vias grid-vias-fails grid-stop-fails,$(if $(ECO),equivalence)) \
  clock-report-fails check-floorplan check-floorplan-fails own-checks own-checks-fails power-ratio-fails check-lef \
  check-lef-fails picture $(if $(ECO),clock-routing) $(if $(filter spares,$(ECO)),spare-leakage) grid-crossings \
  $(if $(filter address,$(ECO)),net-paths) $(if $(filter address grid,$(ECO)),mask-layers mask-xor) \
  $(if $(GRADE),sdc-compare sdc-compare-fails grade-bench) \
  $(if $(filter fast_lp tall,$(GRADE)),power-compare power-compare-fails) \
  $(if $(filter fast_lp,$(GRADE)),trace-compare trace-compare-fails power-mutants)
CHECK_MAKE = taskset -c $(check_cores) $(MAKE) -k -j $(CHECK_JOBS) --output-sync=target

signoff-level: $(GDS_FILE) $(SYNTH_NETLIST) $(if $(ECO),$(if $(GRADE),,$(SYNTH_DIR)/edited.v)) $(if $(GRADE),grade-runs)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff.log 2>&1 & run=$$!; \
	$(CHECK_MAKE) $(LEVEL_CHECKS) SCAN_NETLIST=$(FLOW_BUILD)/final.v SLVT_DEF=$(FLOW_BUILD)/final.def; checks=$$?; \
	wait $$run; whole=$$?; tail -3 $(BUILD)/signoff.log; \
	echo "$(BUILD): sign-off run exit $$whole, own checks exit $$checks"; test $$whole -eq 0 -a $$checks -eq 0

# idle-to-full standard-cell power: the workload's downlink burst against the uplink run's stopped window; the
# two power runs are independent and run side by side under make -j
.PHONY: power-full power-idle

power-ratio: power-full power-idle
	python3 scripts/power_ratio.py --full $(BUILD)/signoff/power_full/report.json --idle $(BUILD)/signoff/power_idle/report.json

power-full: $(FLOW_BUILD)/final.def $(SYNTH_NETLIST) $(if $(GRADE),grade-runs)
	signoff run $(SIGNOFF_CONFIG) --only power --out $(BUILD)/signoff/power_full > /dev/null 2>&1 || true

power-idle: $(FLOW_BUILD)/final.def $(SYNTH_NETLIST) $(if $(GRADE),grade-runs)
	signoff run $(SIGNOFF_CONFIG) --only power --out $(BUILD)/signoff/power_idle -D power_run=test=$(RUN_PREFIX)uplink \
	  -D power_from=idle_start_ns -D power_to=idle_end_ns > /dev/null 2>&1 || true

# the ratio must reject an idle power above the limit
power-ratio-fails:
	! python3 scripts/power_ratio.py --full tests/cases/power/full.json --idle tests/cases/power/idle_too_high.json

# release 2.1: its full-load power against that of 2.0, by class, with the targets of 2.1, and release 3.0's
# against that of 2.1 with its own
.PHONY: power-compare power-compare-fails

POWER_REFERENCE ?=
POWER_SHARE ?= 0.8
POWER_CELLS_SHARE ?= 1.0

power-compare: power-full
	test -n "$(POWER_REFERENCE)"
	python3 scripts/power_compare.py --base $(POWER_REFERENCE) --new $(BUILD)/signoff/power_full/report.json \
	  --share $(POWER_SHARE) --cells-share $(POWER_CELLS_SHARE) $(if $(filter grid,$(ECO)),--new-limits signoff/salamis_dlm_tall.limits.toml) > $(FLOW_BUILD)/power_compare.txt; status=$$?; cat $(FLOW_BUILD)/power_compare.txt; exit $$status

# the comparison must reject a level over 80 % of the base's full-load power
power-compare-fails:
	@mkdir -p $(BUILD)
	python3 scripts/power_compare.py --base tests/cases/power/compare/base/report.json \
	  --base-limits tests/cases/power/compare/macro.limits.toml --new tests/cases/power/compare/over/report.json \
	  --new-limits tests/cases/power/compare/macro.limits.toml > $(BUILD)/power_compare_fails.txt; test $$? -eq 1
	cat $(BUILD)/power_compare_fails.txt
	grep -q '^full-load power  *FAIL' $(BUILD)/power_compare_fails.txt

# timing groups alone, between layouts
signoff-timing: $(FLOW_BUILD)/final.def $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out $(BUILD)/signoff/timing

# CI: synthesis through placement, then the checks of the placed database. Detailed placement is included,
# since the supplies can only be judged on cells in their rows.
flow-ci: $(FLOW_BUILD)/ci.stamp

clean-layout:
	rm -rf $(FLOW_BUILD)

# every tool that a step calls, before any step runs
.PHONY: tools-present

tools-present:
	@status=0; $(MAKE) --no-print-directory team-tools-present || status=1; \
	for entry in "signoff:the sign-off runs" "verilator:the sign-off command's testbench runs" \
	    "openroad:the clock report" "sta:the hand-off constraints" "klayout:the GDS merge and the layout picture" \
	    "python3:the model and own checks" "sby:the clock gate model proof" "yices-smt2:the clock gate model proof"; do \
	  tool=$${entry%%:*}; \
	  if command -v $$tool > /dev/null; then echo "found $$tool"; else echo "missing tool: $$tool, needed for $${entry#*:}"; status=1; fi; \
	done; exit $$status

# the check must stop on a machine where /usr/local/bin, which holds most of the tools, is not on the path
.PHONY: tools-present-fails

tools-present-fails:
	! env PATH=/usr/bin:/bin $(MAKE) --no-print-directory tools-present

# the bench's gate checks must reject a top whose output gate enable is tied to 1
# The bench is built as the sign-off command builds it, with the own clock gate model and the kit's models of
# the clock mux cells, and the gating run must fail on the stop rule.
GATING_DIR := $(BUILD)/gating_fails

.PHONY: gating-probe-fails

gating-probe-fails:
	mkdir -p $(GATING_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL \
	  --x-initial unique --x-assign unique -Itb --top-module salamis_dlm_tb --Mdir $(GATING_DIR)/obj -o bench \
	  tb/cells/ICGx1_ASAP7_75t.v $(CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	  $(CELL_MODEL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v $(MACRO_MODELS) $(filter-out rtl/salamis_dlm.v,$(RTL_SOURCES)) \
	  tests/cases/gating/salamis_dlm.v tb/salamis_dlm_tb.sv > $(GATING_DIR)/build.log 2>&1 || { tail -20 $(GATING_DIR)/build.log; exit 1; }
	$(GATING_DIR)/obj/bench +test=gating +period_ns=1 > $(GATING_DIR)/gating.log 2>&1 || true
	grep -m 1 'the output region still runs' $(GATING_DIR)/gating.log
	grep '^BENCH FAIL' $(GATING_DIR)/gating.log

# mutants of the release 1.1 logic, planted only in lines that eco/rtl.patch adds or changes
# The sign-off command's draws over the whole patched RTL found none there. Each mutant is a copy of the
# patched RTL built with the bench as gating-probe-fails builds it, and the unmutated copy must pass the
# same runs. Exit 1 is a survivor, 2 a copy that could not be built or run.
ECO_MUTANT_CHECK = python3 scripts/eco_mutants.py --source $(BUILD)/eco/source --patch eco/rtl.patch --jobs 8 \
  --models tb/cells/ICGx1_ASAP7_75t.v $(CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(CELL_MODEL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v $(MACRO_MODELS)

.PHONY: eco-mutants eco-mutants-fails

eco-mutants:
	$(ECO_MAKE) eco-source
	$(ECO_MUTANT_CHECK) --work $(BUILD)/eco_mutants

# the check must report a survivor for a rewrite of the negation that changes nothing
eco-mutants-fails:
	$(ECO_MAKE) eco-source
	mkdir -p $(BUILD)/eco_mutants_fails
	$(ECO_MUTANT_CHECK) --work $(BUILD)/eco_mutants_fails --no-op > $(BUILD)/eco_mutants_fails/report.txt; \
	  status=$$?; cat $(BUILD)/eco_mutants_fails/report.txt; test $$status -eq 1
	grep -q '^output_no_op  survived' $(BUILD)/eco_mutants_fails/report.txt

# the clock gate model against the kit's cell, whose function is read from the Liberty statetable
# Each cell is proved under a plain instance name and under each name that the probe gives a region to,
# because synthesis fixes the probe's region from the name before the proof reads the model.
GATE_MODEL_DIR := $(BUILD)/gate_model
GATE_MODEL_INSTANCES := u_cell u_map_gate u_ifft_front_gate u_ifft_back_gate u_output_gate
GATE_MODEL_CELLS = ICGx1_ASAP7_75t_R=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
  ICGx1_ASAP7_75t_SL=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib

# $(1) model file, $(2) work folder
gate_model_proof = python3 scripts/gate_model_check.py --model $(1) --work $(2) --reference '$(GATE_MODEL_REFERENCE)' \
  $(addprefix --cell ,$(GATE_MODEL_CELLS)) $(addprefix --instance ,$(GATE_MODEL_INSTANCES))

# the gate of drive 4 that release 2.1 takes from synthesis, which is never a regional gate
GATE_MODEL_CELLS_X4 = ICGx4_ASAP7_75t_R=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
  ICGx4_ASAP7_75t_SL=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib
gate_model_proof_x4 = python3 scripts/gate_model_check.py --model $(1) --work $(2) --reference '$(GATE_MODEL_REFERENCE)' \
  $(addprefix --cell ,$(GATE_MODEL_CELLS_X4)) --instance u_cell

.PHONY: gate-model-check gate-model-check-fails

gate-model-check:
	$(call gate_model_proof,tb/cells/ICGx1_ASAP7_75t.v,$(GATE_MODEL_DIR)/model)
	$(call gate_model_proof_x4,eco/power/cells/ICGx4_ASAP7_75t.v,$(GATE_MODEL_DIR)/model_x4)

# the proof must reject a model whose latch ignores SE; exit 2 would be a proof that did not decide
gate-model-check-fails:
	mkdir -p $(GATE_MODEL_DIR)
	$(call gate_model_proof,tests/cases/gate_model/ICGx1_ASAP7_75t.v,$(GATE_MODEL_DIR)/no_se) \
	  > $(GATE_MODEL_DIR)/no_se.txt; test $$? -eq 1 || { cat $(GATE_MODEL_DIR)/no_se.txt; exit 1; }
	grep "^FAIL ICGx1_ASAP7_75t_R as u_map_gate: GCLK differs from the kit's cell after" $(GATE_MODEL_DIR)/no_se.txt
	grep "^FAIL ICGx1_ASAP7_75t_SL as u_output_gate: GCLK differs from the kit's cell after" $(GATE_MODEL_DIR)/no_se.txt

# the test command: every check below, side by side where they are independent, one summary line
# The list is in order of priority, and a target after a colon must pass first. Synthesis is a step of its own,
# so that the ECO targets need not wait for placement, and eco-mutants-fails builds the ECO sources, which
# eco-ci would otherwise rebuild at the same time. CI_WIDE names the targets that run eight jobs and get eight
# cores. The mutant runs of the 1.1, 1.3 and power patches, whose lines no longer change, are left to make
# signoff, which keeps CI near 20 minutes on this machine.
CI_TARGETS := synth eco-mutants-fails address-mutants-fails bench-check flow-ci:synth release-route:flow-ci \
  early:flow-ci equivalence:flow-ci check-floorplan:flow-ci own-checks:flow-ci \
  lp-source:address-mutants-fails fast-ci:release-route,address-mutants-fails lp-ci:release-route,lp-source \
  tall-ci:release-route,lp-source tall-floorplan-fails:tall-ci grid-ci:tall-ci \
  power-mutants-fails:lp-source trace-compare-fails:lp-source \
  eco-ci:synth,eco-mutants-fails address-ci:address-mutants-fails model-check unit-tests check-floorplan-fails \
  own-checks-fails clock-report-fails power-ratio-fails tools-present-fails gating-probe-fails gate-model-check \
  gate-model-check-fails check-lef-fails check-lef-order-fails region-spread-fails mask-layers-fails mask-xor-fails \
  bench-runs-fails power-compare-fails
CI_WIDE := bench-check eco-mutants-fails eco-ci address-ci

.PHONY: ci bench-check model-check

ci:
	CI_WIDE="$(CI_WIDE)" scripts/ci.sh $(CI_TARGETS)

# ECO sources and cones
# The copy holds the RTL, bench, model and cases with every patch in eco/ applied. The patched generator then
# writes the cases that the patches change. The cones of the new and changed registers are found in the
# patched netlist, against the release's, and become the edit script of the first ECO stage.
ifneq ($(ECO)$(GRADE),)
ECO_SOURCE := $(ECO_SOURCE_BUILD)/source
# the patches of 1.1 alone for 1.1 and 1.2, then those of 1.3 for its own copy and the grades',
# and the power patch last for release 2.1
ECO_PATCHES := $(sort $(wildcard eco/*.patch)) $(if $(filter address,$(ECO))$(GRADE),$(sort $(wildcard eco/address/*.patch))) \
  $(if $(filter fast_lp tall,$(GRADE)),$(sort $(wildcard eco/power/*.patch)))
ECO_CASES := sizes conjugate $(if $(filter address,$(ECO)),malformed cut_load)
# the grade's copy gets every case again, with the values that the specification derives for its period
CASE_OPTIONS := $(if $(GRADE),--core-period-ps $(GRADE_PERIOD_PS),--only $(ECO_CASES))
ECO_SOURCE_COMMAND = rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/tests && cp -r rtl tb model $(ECO_SOURCE)/ && \
  cp -r tests/cases $(ECO_SOURCE)/tests/ && \
  for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done && \
  python3 $(ECO_SOURCE)/model/gen_cases.py --out $(ECO_SOURCE)/tests/cases $(CASE_OPTIONS) > $(ECO_SOURCE_BUILD)/cases.log 2>&1

ifeq ($(GRADE),tall)
# the derivative reads the copy of 2.1, which the make of 2.1 keeps
.PHONY: copy-of-2.1

copy-of-2.1:
	$(MAKE) --no-print-directory GRADE=fast_lp ECO= BUILD=$(ECO_SOURCE_BUILD) ECO_SOURCE_BUILD=$(ECO_SOURCE_BUILD) eco-source

$(ECO_SOURCE_BUILD)/source.stamp: copy-of-2.1 ;
else
$(ECO_SOURCE_BUILD)/source.stamp: $(ECO_PATCHES) $(sort $(wildcard rtl/*.v tb/*.sv model/*.py)) $(shell find tests/cases -type f) \
  $(if $(GRADE),$(SDC_FUNC))
	$(call run_stamped,$@,$(ECO_SOURCE_COMMAND),$(RTL_SOURCES))
endif

$(RTL_SOURCES): $(ECO_SOURCE_BUILD)/source.stamp ;

eco-source: $(ECO_SOURCE_BUILD)/source.stamp
endif

ifeq ($(ECO),conjugate)

CONE_LIBERTY = $(foreach flavour,RVT LVT SLVT,$(foreach group,INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  SIMPLE_$(flavour)_SS_nldm_211120.lib.gz AO_$(flavour)_SS_nldm_211120.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz \
  SEQ_$(flavour)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
CONES_COMMAND = python3 scripts/eco_cones.py --start $(RELEASE_BUILD)/synth/synth.v --patched $(SYNTH_NETLIST) \
  --lef $(PLATFORM_DIR)/lef --liberty $(CONE_LIBERTY) --tcl $(FLOW_BUILD)/cones.tcl --report $(FLOW_BUILD)/cones.txt \
  --netlist $(SYNTH_DIR)/edited.v

$(FLOW_BUILD)/cones.stamp: scripts/eco_cones.py $(RELEASE_BUILD)/synth/synth.v $(SYNTH_NETLIST)
	$(call run_stamped,$@,$(CONES_COMMAND),$(FLOW_BUILD)/cones.tcl $(SYNTH_DIR)/edited.v)

$(SYNTH_DIR)/edited.v: $(FLOW_BUILD)/cones.stamp ;

eco-cones: $(FLOW_BUILD)/cones.stamp
endif

# spare cluster sites over the routed layout of 1.1
ifeq ($(ECO),spares)
$(FLOW_BUILD)/spare_sites.txt: scripts/spare_sites.py scripts/check_floorplan.py flow/settings.mk $(RELEASE_BUILD)/layout/final.def
	@mkdir -p $(@D)
	python3 scripts/spare_sites.py --def $(RELEASE_BUILD)/layout/final.def --settings flow/settings.mk \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --out $@

spare-sites: $(FLOW_BUILD)/spare_sites.txt

# leakage of the spares in their tied state at TT and SS, from the kit's RVT Liberty
spare_liberty = $(foreach group,INVBUF_RVT_$(1)_nldm_220122.lib.gz SIMPLE_RVT_$(1)_nldm_211120.lib.gz \
  AO_RVT_$(1)_nldm_211120.lib.gz OA_RVT_$(1)_nldm_211120.lib.gz SEQ_RVT_$(1)_nldm_220123.lib,$(2)=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))

.PHONY: spare-leakage

spare-leakage: $(HANDOFF_DIR)/salamis_dlm_spares.txt
	python3 scripts/spare_leakage.py --spares $< --liberty $(call spare_liberty,TT,tt) \
	  --liberty $(call spare_liberty,SS,ss) > $(FLOW_BUILD)/spare_leakage.txt; status=$$?; cat $(FLOW_BUILD)/spare_leakage.txt; exit $$status

# the swapped registers' paths in both modes, on the routed database of 1.1 and of 1.2
.PHONY: register-paths

register-paths: $(FLOW_BUILD)/final.odb
	sed -n 's/^swap \(.*\): .*/\1/p' $(FLOW_BUILD)/spares_place.log > $(FLOW_BUILD)/swapped_registers.txt
	test -s $(FLOW_BUILD)/swapped_registers.txt
	$(call register_paths_command,$(RELEASE_BUILD)/layout,$(FLOW_BUILD)/register_paths_before.txt)
	$(call register_paths_command,$(FLOW_BUILD),$(FLOW_BUILD)/register_paths_after.txt)
	paste $(FLOW_BUILD)/register_paths_before.txt $(FLOW_BUILD)/register_paths_after.txt | \
	  awk 'NR == 1 { for (i = 3; i <= 6; i++) { $$i = $$i "_1.1"; $$(i + 6) = $$(i + 6) "_1.2" } } \
	    { printf "%-48s %-11s", $$1, $$2; for (i = 3; i <= 6; i++) printf " %13s %13s", $$i, $$(i + 6); print "" }' \
	  > $(FLOW_BUILD)/register_paths.txt
	cat $(FLOW_BUILD)/register_paths.txt
endif

# release 1.3: the gates of the fix on free spares of 1.2, chosen by wire length
# The script writes the layout edits, the used spares, the nets whose pins change, the assignment and the
# synthesis of 1.2's function (that of 1.1) carrying the same edits, which the sign-off equiv compares with.
# The router's own stages follow (tools/tools.mk), and the nets of the fix get their new routes in a copy of
# the edited DEF, every other line of which stays that of 1.2.
ifeq ($(ECO),address)
START_SYNTH ?= $(dir $(RELEASE_BUILD))eco/synth/edited.v
FIX_GATES := eco/address/spare_gates.txt
FIX_OUTPUTS = $(addprefix $(FLOW_BUILD)/,fix_edits.tcl used_spares.txt fix_nets.txt fix_assignment.txt) $(SYNTH_DIR)/edited.v
FIX_COMMAND = mkdir -p $(SYNTH_DIR) && python3 scripts/metal_fix.py --gates $(FIX_GATES) \
  --netlist $(RELEASE_BUILD)/layout/final.v --def $(RELEASE_BUILD)/layout/final.def --synth $(START_SYNTH) \
  --tcl $(FLOW_BUILD)/fix_edits.tcl --used $(FLOW_BUILD)/used_spares.txt --nets $(FLOW_BUILD)/fix_nets.txt \
  --report $(FLOW_BUILD)/fix_assignment.txt --synth-out $(SYNTH_DIR)/edited.v

$(FLOW_BUILD)/fix.stamp: scripts/metal_fix.py $(FIX_GATES) $(RELEASE_BUILD)/layout/final.v $(RELEASE_BUILD)/layout/final.def \
  $(START_SYNTH)
	$(call run_stamped,$@,$(FIX_COMMAND),$(FIX_OUTPUTS))

$(SYNTH_DIR)/edited.v $(FLOW_BUILD)/used_spares.txt $(FLOW_BUILD)/fix_nets.txt: $(FLOW_BUILD)/fix.stamp ;

SPLICE_COMMAND = python3 scripts/splice_routes.py --target $(FLOW_BUILD)/fix_edited.def --source $(FLOW_BUILD)/fix_routed.def \
  --nets $(FLOW_BUILD)/fix_nets.txt --out $(FLOW_BUILD)/final.def

$(FLOW_BUILD)/splice.stamp: scripts/splice_routes.py $(FLOW_BUILD)/fix_route.stamp
	$(call run_stamped,$@,$(SPLICE_COMMAND),$(FLOW_BUILD)/final.def)

$(FLOW_BUILD)/final.def: $(FLOW_BUILD)/splice.stamp ;

.PHONY: metal-fix net-paths

metal-fix: $(FLOW_BUILD)/fix.stamp
	cat $(FLOW_BUILD)/fix_assignment.txt

# paths through the nets whose pins or routes the fix changed, on the routed database of 1.2 and of 1.3
NET_PATHS_LIST ?= $(FLOW_BUILD)/fix_nets.txt

net-paths: $(FLOW_BUILD)/final.odb $(NET_PATHS_LIST)
	$(call net_paths_command,$(RELEASE_BUILD)/layout,$(FLOW_BUILD)/net_paths_before.txt)
	$(call net_paths_command,$(FLOW_BUILD),$(FLOW_BUILD)/net_paths_after.txt)
	paste $(FLOW_BUILD)/net_paths_before.txt $(FLOW_BUILD)/net_paths_after.txt | \
	  awk '$$1 != $$7 || $$2 != $$8 { print "net paths: rows differ at " $$1 " " $$2 > "/dev/stderr"; exit 1 } \
	    NR == 1 { for (i = 3; i <= 6; i++) { $$i = $$i "_1.2"; $$(i + 6) = $$(i + 6) "_1.3" } } \
	    { printf "%-48s %-13s", $$1, $$2; for (i = 3; i <= 6; i++) printf " %14s %14s", $$i, $$(i + 6); print "" }' \
	  > $(FLOW_BUILD)/net_paths.txt
	cat $(FLOW_BUILD)/net_paths.txt
endif

# layers that a metal fix may change: the signal layers for release 1.3, and the straps and vias between them
# for release 3.1
METAL_FIX_LAYERS := M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
GRID_FIX_LAYERS := M5 M6 V5
FIX_LAYERS = $(if $(filter grid,$(ECO)),$(GRID_FIX_LAYERS),$(METAL_FIX_LAYERS))
FIX_BASE = release $(if $(filter grid,$(ECO)),3.0,1.2)
MASK_CHECK = python3 scripts/mask_layers.py --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  --allow $(FIX_LAYERS)

# a metal-only fix against the level before it
ifneq ($(filter address grid,$(ECO)),)
.PHONY: mask-layers mask-xor

# shapes added and removed on each layer, from the routed DEFs
mask-layers: $(FLOW_BUILD)/final.def
	$(MASK_CHECK) --before $(RELEASE_BUILD)/layout/final.def --after $(FLOW_BUILD)/final.def \
	  > $(FLOW_BUILD)/mask_layers.txt; status=$$?; cat $(FLOW_BUILD)/mask_layers.txt; exit $$status

# the drawn masks compared by area, cells included, since a via's M1 pad that lies inside the cell pin that it
# lands on leaves the M1 mask as it was
mask-xor: $(GDS_FILE)
	klayout -zz -r scripts/mask_xor.py -rd before=$(RELEASE_BUILD)/layout/salamis_dlm.gds -rd after=$(GDS_FILE) \
	  -rd allow="$(FIX_LAYERS)" -rd report=$(FLOW_BUILD)/mask_xor.txt > $(FLOW_BUILD)/mask_xor.log 2>&1; \
	  status=$$?; cat $(FLOW_BUILD)/mask_xor.log; exit $$status

$(HANDOFF_DIR)/salamis_dlm_mask_layers.txt: mask-layers mask-xor
	@mkdir -p $(@D)
	{ echo "shapes by layer against $(FIX_BASE) (routed DEFs)"; cat $(FLOW_BUILD)/mask_layers.txt; echo; \
	  echo "drawn area by mask against $(FIX_BASE) (GDS)"; cat $(FLOW_BUILD)/mask_xor.txt; } > $@
endif

.PHONY: mask-layers-fails mask-xor-fails

# the comparison must reject an M1 wire and a moved cell; exit 2 would be a layout that it can't read
mask-layers-fails:
	mkdir -p $(BUILD)/mask_layers_fails
	$(MASK_CHECK) --before tests/cases/masks/before.def --after tests/cases/masks/bad_fix.def \
	  > $(BUILD)/mask_layers_fails/bad_fix.txt; \
	  test $$? -eq 1 || { cat $(BUILD)/mask_layers_fails/bad_fix.txt; exit 1; }
	grep '^FAIL M1 changed outside the allowed layers: 1 added, 0 removed' $(BUILD)/mask_layers_fails/bad_fix.txt
	grep '^FAIL base changed outside the allowed layers: 1 added, 1 removed' $(BUILD)/mask_layers_fails/bad_fix.txt

# the mask comparison must reject a layout whose M1 grew
mask-xor-fails:
	mkdir -p $(BUILD)/mask_layers_fails
	klayout -zz -r scripts/mask_xor.py -rd before=tests/cases/masks/before.gds -rd after=tests/cases/masks/m1_grown.gds \
	  -rd allow="$(METAL_FIX_LAYERS)" > $(BUILD)/mask_layers_fails/m1_grown.txt 2>&1; \
	  test $$? -eq 1 || { cat $(BUILD)/mask_layers_fails/m1_grown.txt; exit 1; }
	grep '^M1 .* FAIL changed' $(BUILD)/mask_layers_fails/m1_grown.txt

# the ECO's sources, bench and cones, for CI: the release's synthesis must be built first
# Both ECO levels then have their constraints judged early on the netlist that their sign-off compares with,
# since CI does not lay them out. Release 1.2 shares the design description of 1.1, so its bench is not run twice.
eco-ci: synth
	$(ECO_MAKE) bench-check eco-cones
	$(ECO_MAKE) early-netlist > $(BUILD)/eco_early.log 2>&1 & job=$$!; \
	$(SPARES_MAKE) early-netlist; status=$$?; wait $$job || { tail -20 $(BUILD)/eco_early.log; exit 1; }; \
	tail -3 $(BUILD)/eco_early.log; exit $$status

# release 1.3: its bench, coverage and mutants, and its constraints judged early on the synthesis of its RTL,
# since its netlist of record comes from the routed database of 1.2, which CI does not build
.PHONY: address-ci address-mutants address-mutants-fails

address-ci:
	$(ADDRESS_MAKE) bench-check synth
	signoff run signoff/salamis_dlm-address.toml --early $(BUILD)/address/synth/synth.v

# mutants of the release 1.3 logic, planted only in lines that eco/address/rtl.patch adds or changes, with the
# bench and cases of the 1.3 copy; four copies at a time, each built on two threads
ADDRESS_MUTANT_CHECK = python3 scripts/eco_mutants.py --set address --source $(BUILD)/address/source \
  --patch eco/address/rtl.patch --jobs 4 --models tb/cells/ICGx1_ASAP7_75t.v \
  $(CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(CELL_MODEL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v $(MACRO_MODELS)

address-mutants:
	$(ADDRESS_MAKE) eco-source
	$(ADDRESS_MUTANT_CHECK) --work $(BUILD)/address/mutants

# the check must report a survivor for a rewrite of the offset range that changes nothing
address-mutants-fails:
	$(ADDRESS_MAKE) eco-source
	mkdir -p $(BUILD)/address/mutants_fails
	$(ADDRESS_MUTANT_CHECK) --work $(BUILD)/address/mutants_fails --no-op > $(BUILD)/address/mutants_fails/report.txt; \
	  status=$$?; cat $(BUILD)/address/mutants_fails/report.txt; test $$status -eq 1
	grep -q '^range_no_op  survived' $(BUILD)/address/mutants_fails/report.txt

# releases 2.0 and 2.1: the grade's SDC against the released one (2.1 uses the same file), and the flow of each
# through placement with the project's checks and the early sign-off run, on the outline and pins of the routed
# layout of 1.0, which release-route builds once for both
.PHONY: release-route fast-ci lp-source lp-ci tall-ci

release-route:
	$(MAKE) --no-print-directory $(FLOW_BUILD)/final.def

fast-ci:
	$(FAST_MAKE) sdc-compare sdc-compare-fails grade-bench
	$(FAST_MAKE) flow-ci check-floorplan own-checks early

lp-source:
	$(LP_MAKE) grade-runs

lp-ci:
	$(LP_MAKE) grade-bench
	$(LP_MAKE) flow-ci check-floorplan own-checks early

# release 3.0 shares the sources and bench of 2.1, so only its layout is new
tall-ci:
	$(TALL_MAKE) flow-ci check-floorplan own-checks early region-spread

# release 3.1 is built only by the sign-off run: its via check and the grid stage's stop on the grid of 3.0
.PHONY: grid-ci

grid-ci:
	$(TALL_MAKE) grid-vias-fails grid-stop-fails GRID_FAILS_DB=$(BUILD)/tall/layout/power.odb

# failing paths by class at the grade's period: the placed layout of 1.0, and the grade's own placement before
# and after its timing repair
.PHONY: path-classes

CLASSES_DIR = $(FLOW_BUILD)/classes

path-classes: $(FLOW_BUILD)/placed.odb
	$(call path_classes_command,$(RELEASE_PLACED),$(CLASSES_DIR)/release_placed.txt)
	$(call path_classes_command,$(FLOW_BUILD)/global_electrical.odb,$(CLASSES_DIR)/before_repair.txt)
	$(call path_classes_command,$(FLOW_BUILD)/placed.odb,$(CLASSES_DIR)/placed.txt)
	for report in release_placed before_repair placed; do echo "$$report"; cat $(CLASSES_DIR)/$$report.txt; done

.PHONY: early-netlist

early-netlist: $(SYNTH_DIR)/edited.v
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_DIR)/edited.v

# release 2.0: the grade's runs beside those of 1.3
# The released bench of 1.3 reads each run from the case folder of the 1.3 copy, relative to the project root,
# so each of the grade's runs is linked there under its name with RUN_PREFIX. The 1.3 copy is made first if
# it is missing, by a make that names its own grade, build and source folders, since a grade's make passes its
# own down.
.PHONY: grade-runs

BENCH_CASES := build/address/source/tests/cases
GRADE_RUNS = $(notdir $(wildcard $(ECO_SOURCE)/tests/cases/*))

grade-runs: $(ECO_SOURCE_BUILD)/source.stamp
	$(MAKE) --no-print-directory GRADE= ECO=address BUILD=build/address RELEASE_BUILD=build/spares \
	  ECO_SOURCE_BUILD=build/address eco-source
	for run in $(GRADE_RUNS); do \
	  test -f $(ECO_SOURCE)/tests/cases/$$run/params.hex || continue; \
	  ln -sfn $$(realpath --relative-to=$(BENCH_CASES) $(ECO_SOURCE)/tests/cases/$$run) $(BENCH_CASES)/$(RUN_PREFIX)$$run; \
	done
	test -f $(BENCH_CASES)/$(RUN_PREFIX)workload/params.hex
	mkdir -p $(ECO_SOURCE)/build/address
	ln -sfn ../.. $(ECO_SOURCE)/build/address/source

# every run of the grade's copy, the released ones and those with the start lead at each end of the derived
# windows, at the grade's period, with the bench built and run in the copy (where the 1.3 bench's case folder
# is the copy's own)
.PHONY: grade-bench bench-runs-fails

BENCH_MODELS = tb/cells/ICGx1_ASAP7_75t.v $(CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(CELL_MODEL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v $(MACRO_MODELS)
LEAD_RUNS := lead_2048_low lead_2048_high lead_1024_low lead_1024_high

grade-bench: grade-runs
	python3 scripts/bench_runs.py --root $(ECO_SOURCE) --period-ns $(shell python3 -c 'print($(GRADE_PERIOD_PS) / 1000)') \
	  --work $(BUILD)/bench_runs --models $(BENCH_MODELS) --min workload:output_msps=716.8 \
	  --max back_to_back:symbol_overhead_cycles=32 $(foreach run,$(LEAD_RUNS),--min $(run):output_msps=716.8) \
	  --runs workload carriers sizes back_to_back config malformed gating uplink resets bfp symbols conjugate $(LEAD_RUNS)

# the runs must reject a case whose expected symbol is never sent
bench-runs-fails:
	mkdir -p $(BUILD)/bench_runs_fails
	python3 scripts/bench_runs.py --root . --period-ns 1 --work $(BUILD)/bench_runs_fails --models $(BENCH_MODELS) \
	  --runs bench_runs/missing_symbol > $(BUILD)/bench_runs_fails/report.txt; \
	  status=$$?; cat $(BUILD)/bench_runs_fails/report.txt; test $$status -eq 1
	grep -q '^bench_runs/missing_symbol  FAIL  BENCH FAIL' $(BUILD)/bench_runs_fails/report.txt

# start lead probes, outside CI: for each row of the verification chapter's table of probes, the highest lead
# that passes and the next, which must drop a symbol, through the bench of the 1.3 copy at 1.0 GHz, run from
# the project root like the released bench, and of the grade's copy at 909 ps
.PHONY: lead-probes lead-probes-fails

LEAD_PROBES_1000 := 2048:2790:1499:1500 1024:2790:757:758 512:2790:393:394 256:2790:211:212 128:2790:119:120 \
  2048:1750:4094:none 512:1750:633:634:2048 128:1750:201:202:2048
LEAD_PROBES_909 := 2048:2790:1357:1358 1024:2790:691:692 512:2790:361:362 256:2790:195:196 128:2790:111:112 \
  2048:1600:4094:none 512:1600:633:634:2048 128:1600:201:202:2048
LEAD_PROBE = python3 scripts/lead_probes.py --models $(BENCH_MODELS) --jobs 4 --cases $(BENCH_CASES)

lead-probes:
	$(MAKE) --no-print-directory ECO=address BUILD=build/address RELEASE_BUILD=build/spares eco-source
	$(FAST_MAKE) grade-runs
	$(LEAD_PROBE) --source build/address/source --root . --period-ns 1 --work $(BUILD)/lead_probes/1000 \
	  $(addprefix --probe ,$(LEAD_PROBES_1000))
	$(LEAD_PROBE) --source $(BUILD)/fast/source --root $(BUILD)/fast/source --period-ns 0.909 \
	  --work $(BUILD)/lead_probes/909 $(addprefix --probe ,$(LEAD_PROBES_909))

# the probes must reject a drop claimed at a lead that passes
lead-probes-fails:
	$(MAKE) --no-print-directory ECO=address BUILD=build/address RELEASE_BUILD=build/spares eco-source
	mkdir -p $(BUILD)/lead_probes/fails
	$(LEAD_PROBE) --source build/address/source --root . --period-ns 1 --work $(BUILD)/lead_probes/fails \
	  --probe 128:2790:118:119 > $(BUILD)/lead_probes/fails/report.txt; \
	  status=$$?; cat $(BUILD)/lead_probes/fails/report.txt; test $$status -eq 1
	grep -q '^FAIL  128 points, dfe_clk 2790 ps: 119 should drop a symbol and passed' $(BUILD)/lead_probes/fails/report.txt

# table loads cut by misaddressed writes while their words wait for the table, on the 1.3 copy at 1.0 GHz and
# on the copies of 2.0 and 2.1 at 909 ps
# The bench of 1.3 takes every pair of abort pulses one cycle apart, while the interface delays the second for
# as long as the cut load's last word waits, so each run must fail on exactly the three loads whose word waits.
.PHONY: cut-load

cut-load:
	$(MAKE) --no-print-directory ECO=address BUILD=build/address RELEASE_BUILD=build/spares eco-source
	$(FAST_MAKE) grade-runs
	mkdir -p build/address/source/build/address
	ln -sfn ../.. build/address/source/build/address/source
	python3 scripts/bench_runs.py --root build/address/source --period-ns 1 --work $(BUILD)/cut_load/1000 \
	  --models $(BENCH_MODELS) --runs cut_load; test $$? -eq 1
	python3 scripts/bench_runs.py --root $(BUILD)/fast/source --period-ns 0.909 --work $(BUILD)/cut_load/909 \
	  --models $(BENCH_MODELS) --runs cut_load; test $$? -eq 1
	$(LP_MAKE) grade-runs
	python3 scripts/bench_runs.py --root $(BUILD)/fast_lp/source --period-ns 0.909 --work $(BUILD)/cut_load/909_lp \
	  --models $(BENCH_MODELS) --runs cut_load; test $$? -eq 1
	for level in 1000 909 909_lp; do \
	  log=$(BUILD)/cut_load/$$level/cut_load.log; \
	  test $$(grep -c '^ERROR' $$log) -eq 3 && \
	  test $$(grep -c '^ERROR at .*: second abort pulse of one beat [0-9]* cycles after the first$$' $$log) -eq 3 && \
	  grep -q ' 11 abort pulses, ' $$log && grep -q '; 5 beats with two abort pulses$$' $$log \
	  || { echo "cut_load at $$level: other than the three late pulses of the waiting loads"; exit 1; }; \
	done

# release 2.1: its port traces against those of 2.0, and the mutants of its power patch, in the make of 2.1,
# which a make without a grade calls
.PHONY: trace-compare trace-compare-fails power-mutants power-mutants-fails

ifeq ($(GRADE),fast_lp)
GRADE_PERIOD_NS = $(shell python3 -c 'print($(GRADE_PERIOD_PS) / 1000)')

# the port traces of the copy of 2.0 and of this level's own, edge by edge over the runs of grade-bench
# The copy of 2.0 is made by a make that names its own grade and folders.
RELEASE_GRADE_BUILD = $(dir $(BUILD))fast
TRACE_COMPARE = python3 scripts/trace_compare.py --monitor eco/power/port_trace.sv --models $(BENCH_MODELS) \
  --period-ns $(GRADE_PERIOD_NS) --jobs 4

trace-compare: grade-runs
	$(MAKE) --no-print-directory GRADE=fast BUILD=$(RELEASE_GRADE_BUILD) ECO_SOURCE_BUILD=$(RELEASE_GRADE_BUILD) grade-runs
	$(TRACE_COMPARE) --release $(RELEASE_GRADE_BUILD)/source --patched $(ECO_SOURCE) --work $(BUILD)/trace_compare \
	  --runs workload carriers sizes back_to_back config malformed gating uplink resets bfp symbols conjugate $(LEAD_RUNS)

# the comparison must report the drop event inverted in one cycle of a run
trace-compare-fails: grade-runs
	mkdir -p $(BUILD)/trace_compare_fails
	$(TRACE_COMPARE) --release $(ECO_SOURCE) --patched $(ECO_SOURCE) --change tests/cases/power_patch/status_flip.patch \
	  --work $(BUILD)/trace_compare_fails --runs uplink > $(BUILD)/trace_compare_fails/report.txt; \
	  status=$$?; cat $(BUILD)/trace_compare_fails/report.txt; test $$status -eq 1
	grep -q '^uplink  FAIL  core cycle 1022: port status_event is 0 in the release copy, 4 in the patched copy' \
	  $(BUILD)/trace_compare_fails/report.txt

# mutants of the macro clock gates, planted only in lines that eco/power/rtl.patch adds, with the macro clock
# checker bound into the bench; four copies at a time, each built on one thread
POWER_MUTANT_CHECK = python3 scripts/eco_mutants.py --set power --source $(ECO_SOURCE) --patch eco/power/rtl.patch \
  --period-ns $(GRADE_PERIOD_NS) --jobs 4 --build-threads 1 --models $(BENCH_MODELS)

power-mutants: grade-runs
	$(POWER_MUTANT_CHECK) --work $(BUILD)/power_mutants

# the check must report a survivor for the register file's enable written in the other order
power-mutants-fails: grade-runs
	mkdir -p $(BUILD)/power_mutants_fails
	$(POWER_MUTANT_CHECK) --work $(BUILD)/power_mutants_fails --no-op > $(BUILD)/power_mutants_fails/report.txt; \
	  status=$$?; cat $(BUILD)/power_mutants_fails/report.txt; test $$status -eq 1
	grep -q '^enable_no_op  survived' $(BUILD)/power_mutants_fails/report.txt
else
trace-compare trace-compare-fails power-mutants power-mutants-fails:
	$(LP_MAKE) $@
endif

# release 2.0: its func SDC against the released one, which it may differ from only in the period and the
# values set from it
.PHONY: sdc-compare sdc-compare-fails

SDC_COMPARE = python3 scripts/sdc_compare.py --release constraints/salamis_dlm.sdc --period $(GRADE_PERIOD_PS)

sdc-compare:
	$(SDC_COMPARE) --grade $(SDC_FUNC)

# the comparison must reject a port budget scaled with the period
sdc-compare-fails:
	mkdir -p $(BUILD)/sdc_compare
	$(SDC_COMPARE) --grade tests/cases/sdc/scaled_budget.sdc > $(BUILD)/sdc_compare/scaled_budget.txt; \
	  test $$? -eq 1 || { cat $(BUILD)/sdc_compare/scaled_budget.txt; exit 1; }
	grep "^FAIL line 33: '400' became '364'" $(BUILD)/sdc_compare/scaled_budget.txt

# the sign-off command's lock, design, bench, coverage and mutant checks
bench-check: $(if $(ECO),$(ECO_SOURCE_BUILD)/source.stamp) $(if $(GRADE),grade-runs)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci

model-check:
	python3 model/dlm_model.py --selftest

include tools/tools.mk
