# Release 2.0, the 1.1 GHz grade. Its period is set by its func SDC, and the settings here replace those of 1.0.

SDC_FUNC := constraints/salamis_dlm_fast.sdc
GRADE_PERIOD_PS := $(shell sed -n 's/^create_clock -name core_clk -period \([0-9.]*\) .*/\1/p' $(SDC_FUNC))

# floorplan
# The outline and every pin are copied from the routed layout of release 1.0.
export FLOORPLAN_DEF ?= build/layout/final.def
