# Layout settings by stage. Every stage script reads these from its environment.

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS ?= 4

# synthesis
export TWIDDLE_MULTIPLIERS ?= 4
# late derate in synthesis, 5% above the layout's 1.05, for what placement loses
export SYNTH_LATE_DERATE = 1.10

# floorplan
export CORE_UTILIZATION = 0.52
export CORE_ASPECT = 1.4
export CORE_MARGIN = 2.16
export MACRO_HALO = 2.0
export MAP_CHANNEL = 10.0
export DELAY_CHANNEL = 8.0
export PIN_LAYER_H = M4
export PIN_LAYER_V = M5
export SCAN_CLOCK_PIN_GAP = 1.0
export SIGNAL_LAYERS = M2-M7
export CLOCK_LAYERS = M4-M7
export TAP_DISTANCE = 25
export M7_BAND_PITCH = 30.0
export M7_BAND_WIDTH = 10.0

# power grid
export MACRO_STRAP_PITCH = 2.16
export CORE_STRAP_PITCH = 4.32
export M6_STRAP_WIDTH = 0.544
export M7_STRAP_WIDTH = 0.544
# stop, or report only, where two supply straps cross without a via
export GRID_OPEN_CROSSINGS ?= stop

# scan
export SCAN_CHAINS = 8
export SCAN_EN_GROUP = 40
# registers stitched into the chains by an ECO keep the core chains within this many flip-flops of each other
export SCAN_CHAIN_SPREAD = 4

# placement
export PLACE_DENSITY = 0.62
export SETUP_MARGIN = 0

# clock tree
export CTS_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export CTS_TRUNK_BUFFERS = 1
export CTS_BRANCH_CELL = BUFx8_ASAP7_75t_SL
export CTS_BRANCH_OFFSET = 3.0
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_MACRO_CELL = BUFx12f_ASAP7_75t_SL
export CTS_MAX_SKEW = 30
export HOLD_MARGIN = 10
# Shift mode times every scan path, where a margin of 10 ps asked for over 6,000 buffers.
export SHIFT_HOLD_MARGIN = 0
export CTS_DELAY_CELL = BUFx2_ASAP7_75t_SL
export CTS_MAX_DELAY_CELLS = 16
export CTS_DELAY_STEP = 16
# scan_clk gets a buffer at its pin, and repeaters at this spacing on any longer leg to a clock mux
export SCAN_FEED_CELL = BUFx16f_ASAP7_75t_SL
export SCAN_FEED_SPACING = 110

# routing
export ROUTE_ADJUSTMENT = 0.25
# the ECO round's hold margin on the scan inputs in shift mode
export SCAN_INPUT_HOLD_MARGIN = 8
export FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
