# Release 2.0, the 1.1 GHz grade. Its period is set by its func SDC, and the settings here replace those of 1.0.

SDC_FUNC := constraints/salamis_dlm_fast.sdc
GRADE_PERIOD_PS := $(shell sed -n 's/^create_clock -name core_clk -period \([0-9.]*\) .*/\1/p' $(SDC_FUNC))

# synthesis
# Placement closes the grade with room to spare, so synthesis takes the layout's own late derate. The 1.10 of
# release 1.0 sized up cells that the outline's utilization window has no room for.
export SYNTH_LATE_DERATE = 1.05

# floorplan
# The outline and every pin are copied from the routed layout of release 1.0.
export FLOORPLAN_DEF ?= build/layout/final.def

# bench runs
# The grade's runs stand beside those of 1.3 under this prefix (make grade-runs).
RUN_PREFIX := fast_
