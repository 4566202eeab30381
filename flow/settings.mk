# Layout settings by stage. Every stage script reads these from its environment.

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS ?= 4

# synthesis
export TWIDDLE_MULTIPLIERS ?= 4

# floorplan
export CORE_UTILIZATION = 0.52
export CORE_ASPECT = 1.4
export CORE_MARGIN = 2.16
export MACRO_HALO = 2.0
export MAP_CHANNEL = 10.0
export DELAY_CHANNEL = 8.0
export PIN_LAYER_H = M4
export PIN_LAYER_V = M5
export SIGNAL_LAYERS = M2-M7
export CLOCK_LAYERS = M4-M7
export TAP_DISTANCE = 25
export M7_BAND_PITCH = 30.0
export M7_BAND_WIDTH = 10.0

# power grid
export MACRO_STRAP_PITCH = 2.16
export CORE_STRAP_PITCH = 4.32
export M7_STRAP_WIDTH = 0.544

# scan
export SCAN_CHAINS = 8
export SCAN_EN_GROUP = 40

# placement
export PLACE_DENSITY = 0.62
export SETUP_MARGIN = 0
