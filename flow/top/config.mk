# views of the view set, and wire RC from the stock flow's platform
export TOP_TECH_LEF = $(VIEW_TECH_LEF)
export TOP_CELL_LEF = $(VIEW_CELL_LEF)
export TOP_RC_TCL = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
export TOP_CELL_LIB_SLOW = $(call cell_lib,slow_1p08V_125C)
export TOP_CELL_LIB_FAST = $(call cell_lib,fast_1p32V_m40C)

# slice views, from the slice's own flow. They are set, not defaulted, so that
# a make called from make signoff, whose parent found no views yet and
# exported the interim ones, takes the slice's own views once they exist.
TOP_SLICE_VIEWS ?= build/hdm_slice/views
export TOP_SLICE_LEF := $(TOP_SLICE_VIEWS)/hdm_slice.lef
export TOP_SLICE_LIB_SLOW := $(TOP_SLICE_VIEWS)/hdm_slice_slow_1p08V_125C.lib
export TOP_SLICE_LIB_FAST := $(TOP_SLICE_VIEWS)/hdm_slice_fast_1p32V_m40C.lib

# floorplan
export TOP_ASPECT = 1.3
export TOP_EDGE_MARGIN = 20
export TOP_ECO_CROSSTALK_MARGIN = 0.15
# slew limit of data nets in the last repair, ns at the slow corner
export TOP_ECO_MAX_SLEW = 0.6
export TOP_ECO_CROSSTALK_HOLD_MARGIN = 0.03
export NOISE_REPEATER = sg13g2_buf_8
# a repeater on a clock net stays within the clock current rule
export NOISE_CLOCK_REPEATER = sg13g2_buf_4
export TOP_CHANNEL = 40
export TOP_KEEPOUT = 350
export TOP_CORRIDOR_MIN = 100

# power grid
export TOP_TM1_WIDTH = 2.2
export TOP_TM1_PITCH = 75.6
export TOP_TM2_WIDTH = 10
export TOP_TM2_PITCH = 60

# placement
export TOP_PLACE_DENSITY = 0.35
export TOP_SEED = 1
export TOP_SPARE_COLUMNS = 6
export TOP_SPARE_ROWS = 3

# clock tree and the repairs after it
export TOP_CTS_MAX_SLEW = 0.18
export TOP_CTS_MAX_SKEW = 0.15
export TOP_CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4
export TOP_CTS_ROOT_BUFFER = sg13g2_buf_4
# longest way between two cells of the clock tree, um
export TOP_CTS_BUF_DISTANCE = 250
export CLOCK_RULE_CURRENT_MA = 0.22
export CLOCK_RULE_MAX_SPAN = 300
export CLOCK_RULE_VOLTS = 1.32
export CLOCK_RULE_PASSES = 8
export CLOCK_RULE_RESPLITS = 3
export CLOCK_RULE_BUFFER = sg13g2_buf_4
export CLOCK_BALANCE_ARGS =
export TOP_SETUP_MARGIN = 0.1
export TOP_HOLD_MARGIN = 0.05

# routing
export TOP_MIN_LAYER = Metal2
export TOP_MAX_LAYER = TopMetal1
export TOP_THREADS = 4

# decap ahead of detailed routing, over the band's units
export TOP_DECAP_TARGET_PF = 1410
export TOP_DECAP_KEEP_SITES = 2
export TOP_DECAP_UNITS = u_input u_band0 u_band1 u_band2 u_band3 u_merge

# slice layout for the merge
export TOP_SLICE_GDS ?= build/hdm_slice/final.gds
