# Release 3.0, the tall derivative of release 2.1. Read after the settings of 2.0 and 2.1, whose values stand
# unless set again here.

# synthesis
# The read word of the front's first delay line keeps its enable multiplexers. Its 64 flip-flops take data
# from the four register files of the upper row, so the 16 behind one gate spread across both pin channels,
# and in the trial they were the latest sinks, 14 ps after all others and over the shift-mode limit.
export SYNTH_CLOCK_GATE_EXCEPT := $(SYNTH_CLOCK_GATE_EXCEPT) u_ifft_front.u_delay_line1.read_word

# floorplan
# The outline is given in sites and rows: 1.0's core area at width to height 1 to 1.4, within the die goal.
export CORE_SITES = 3106
export CORE_ROWS = 872
export FLOORPLAN_PLAN = flow/floorplan_tall.tcl
# The front delay lines stand in two rows, so each channel carries the pins of four register files.
export FRONT_CHANNEL = 12.0
export BAND_GROUP_GAP = 6.0
# the south band's free corner, west of its first table, for the scan pins and the scan_clk pin
export SOUTH_CORNER = 11.4
export PIN_MACRO_CLEARANCE = 1.0
# width to height of the outline, for the floorplan check
OUTLINE_ASPECT := 0.714
export WEST_PIN_PITCH = 0.48
export WEST_PIN_SPAN = 48.0
export EAST_PIN_PITCH = 0.384
export SOUTH_PIN_PITCH = 0.48

# power grid
# Release 3.0 keeps the grid of its release, whose 12 open crossings release 3.1 repairs on the routed database.
export GRID_OPEN_CROSSINGS = report

# clock tree
# The scan_clk pin stands below the core_clk mux, and that leg runs without a repeater: with one every 110 um
# shift mode would pass its 350 ps insertion limit.
export SCAN_FEED_UNREPEATED = u_core_clock_mux.u_cell

# routing
# Setup repair on global routes changes only the cells of failing paths, so SLVT goes only where a path needs it.
export ROUTE_SETUP_REPAIR = failing

# bench runs
# The derivative runs the bench on the source copy of release 2.1.
RUN_PREFIX := fast_lp_
