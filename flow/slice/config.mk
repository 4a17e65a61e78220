# layout settings of hdm_slice, by stage, in the stock flow's variable names

# design and views; the stock flow's platform gives wire RC, extraction rules and the layer map
slice_platform = $(FLOW_HOME)/platforms/ihp-sg13g2
slice_config += DESIGN_NAME=hdm_slice
slice_config += PLATFORM=ihp-sg13g2
slice_config += PLATFORM_DIR=$(slice_platform)
slice_config += VIEW_SET=$(VIEW_SET) VIEW_DIGEST=$(VIEW_DIGEST)
slice_config += TECH_LEF=$(VIEW_TECH_LEF)
slice_config += SC_LEF=$(VIEW_CELL_LEF)
slice_config += ADDITIONAL_LEFS=$(VIEW_SRAM_LEF)
slice_config += SLOW_LIB_FILES="$(call cell_lib,slow_1p08V_125C) $(call sram_lib,slow_1p08V_125C)"
slice_config += FAST_LIB_FILES="$(call cell_lib,fast_1p32V_m40C) $(call sram_lib,fast_1p32V_m40C)"
slice_config += SDC_FILE=constraints/hdm_slice_func.sdc
slice_config += SHIFT_SDC_FILE=constraints/hdm_slice_shift.sdc
slice_config += SCAN_SDC_FILE=flow/slice/scan.sdc
slice_config += PLACE_SITE=CoreSite
slice_config += DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1"

# floorplan
slice_config += CORE_UTILIZATION=53
slice_config += CORE_MARGIN=4.8
slice_config += MACRO_PLACE_HALO="2.4 2.4"
slice_config += TIEHI_CELL_AND_PORT="sg13g2_tiehi L_HI"
slice_config += TIELO_CELL_AND_PORT="sg13g2_tielo L_LO"

# placement
slice_config += PLACE_DENSITY=0.62
slice_config += OR_SEED=1
slice_config += SETUP_SLACK_MARGIN=0.05
slice_config += SPARE_COLUMNS=5
slice_config += SPARE_ROWS=2

# reset tree, kept as built by every later stage
slice_config += RESET_PORT=rst_n
slice_config += RESET_PORT_STAGES=1
slice_config += RESET_TREE_FANOUT=8
slice_config += RESET_TREE_MAX_WIRE=600
slice_config += RESET_TREE_WIRE_CAP=0.19
slice_config += RESET_TREE_LOAD_PER_DRIVE=10
slice_config += RESET_TREE_CELLS="sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16"

# scan enable tree, kept as built, its nets short enough to stay quiet
slice_config += SCAN_PORT=scan_en
slice_config += SCAN_TREE_FANOUT=8
slice_config += SCAN_TREE_MAX_WIRE=300
slice_config += SCAN_TREE_WIRE_CAP=0.19
slice_config += SCAN_TREE_LOAD_PER_DRIVE=10
slice_config += SCAN_TREE_CELLS="sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16"

# clock tree
slice_config += CTS_ROOT_BUFFER=sg13g2_buf_8
slice_config += CTS_DELAY_BUFFER=sg13g2_buf_2
slice_config += CTS_DELAY_STAGE=0.12
slice_config += CTS_MACRO_EARLY=1.0
slice_config += CTS_SRAM_REACH=150
slice_config += CTS_CLUSTER_SIZE=8
slice_config += CTS_CLUSTER_DIAMETER=60
slice_config += CTS_MAX_SKEW=0.15
slice_config += CTS_MAX_SLEW=0.2
slice_config += CTS_BUF_LIST="sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8"
slice_config += CTS_TRUNK_BUFFER=sg13g2_buf_4
slice_config += CTS_TAP_BUFFER=sg13g2_buf_4
slice_config += CTS_REPEATER_BUFFER=sg13g2_buf_8
slice_config += CTS_CAP_DERATE=0.3
slice_config += CLOCK_RULE_CURRENT_MA=0.22
slice_config += CLOCK_RULE_MAX_SPAN=600
slice_config += CLOCK_RULE_VOLTS=1.32
slice_config += CLOCK_RULE_PASSES=8
slice_config += CLOCK_RULE_RESPLITS=2
slice_config += CLOCK_RULE_BUFFER=sg13g2_buf_4
slice_config += CLOCK_BALANCE_ARGS=
slice_config += HOLD_SLACK_MARGIN=0.1

# routing
slice_config += MIN_ROUTING_LAYER=Metal2
slice_config += MAX_ROUTING_LAYER=Metal5
slice_config += GRT_ADJUST_METAL2=0.5
slice_config += GRT_ADJUST_METAL3=0.15
slice_config += GRT_ADJUST_UPPER=0.1
slice_config += DIODE_CELL=sg13g2_antennanp
slice_config += ANTENNA_RATIO_MARGIN=30
slice_config += FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1"

# decap ahead of detailed routing, beside the macros and over the named units
slice_config += DECAP_TARGET_PF=3520
slice_config += DECAP_KEEP_SITES=2

# repair on extracted parasitics
slice_config += ECO_SLEW_MARGIN=20
slice_config += ECO_CROSSTALK_MARGIN=0.15
slice_config += ECO_CROSSTALK_HOLD_MARGIN=0.03
slice_config += ECO_CROSSTALK_AREA_PER_PERIOD=20
slice_config += ECO_CROSSTALK_BUFFER_SLEW=0.5
slice_config += ECO_CROSSTALK_BUFFER=sg13g2_buf_4
slice_config += NOISE_REPEATER=sg13g2_buf_8
slice_config += NOISE_CLOCK_REPEATER=sg13g2_buf_4
slice_config += ECO_CAP_MARGIN=20
slice_config += ECO_CLOCK_SLEW=0.2

# floorplan and scan checks
slice_config += CHECK_UTILIZATION_TOLERANCE=1.5
slice_config += CHECK_CAPTURE_DISTANCE=40
