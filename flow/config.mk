# platform
export DESIGN_NAME = blackbuck_cmd
export DESIGN_JSON ?= design.json
export PLATFORM_DIR = build/platform
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_7m.lef
export CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export MACRO_NAMES = fakeram_256x64 fakeram_256x128
export SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120 SEQ_$(vt)_SS_nldm_220123,$(PLATFORM_DIR)/lib/asap7sc7p5t_$(group).lib))
export MACRO_LIBS = $(PLATFORM_DIR)/lib/fakeram_256x64.lib $(PLATFORM_DIR)/lib/fakeram_256x128.lib
export SET_RC_TCL = $(PLATFORM_DIR)/openroad/set_rc.tcl
export MAKE_TRACKS_TCL = $(PLATFORM_DIR)/openroad/make_tracks.tcl
export KLAYOUT_TECH = $(PLATFORM_DIR)/klayout/asap7.lyt
export THREADS = 4

# synthesis
export SYNTH_PERIOD_PS = 952
export SYNTH_VT = LVT
export FLOP_VT = LVT
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL* *DFFASRHQN*
export CLOCK_GATE = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4
export TIE_HIGH = TIEHIx1_ASAP7_75t_L H
export TIE_LOW = TIELOx1_ASAP7_75t_L L
export PORT_BUFFER = BUFx2_ASAP7_75t_L A Y

# floorplan
export ASPECT = 1.4
# outline at the RTL freeze, sized for 52% by the plan's definition (freeze-1)
export DIE_SIZE = 412.398 294.570
export UTILIZATION = 0.52
export KEEPOUT_SHARE = 0.14
export KEEPOUT_LAYERS = M1 M2 M3 M4 M5
export CORE_MARGIN = 1.08
export SITE = asap7sc7p5t
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
export ROW_MIN_WIDTH = 14
export SCAN_CHAINS = 16

# macros
export MACRO_CHANNEL = 10
export MACRO_HALO = 2
export MACRO_GRID = 0.048
export MACRO_CTU = u_east.*ctu*
export MACRO_COEF = u_east.*coef*

# pins
export PIN_LAYER_SIDE = M4
export PIN_LAYER_SOUTH = M5

# power grid
export SUPPLY_VOLTS = 0.63
# the rail current comes from the workload's power in the last recorded sign-off, taken at TT
export POWER_RECORD = runs/signoff.csv
export POWER_VOLTS = 0.7
export IR_LIMIT_PCT = 2.5
export RAIL_WIDTH = 0.018
export RAIL_PITCH = 0.54
export M7_WIDTH = 0.544
export M7_PITCH = 6.4
export M7_OFFSET = 1.608
export M6_WIDTH = 0.288
export M6_PITCH = 7.168
export M6_OFFSET = 0.584
export M5_WIDTH = 0.984
export M5_PITCH = 5.376
export M5_OFFSET = 0.36
export M7_SHARE_MAX = 0.25
export M6_SHARE_MAX = 0.15
export M67_CUT_PITCH = 0.078

# placement
export PLACE_DENSITY = 0.62
export PLACE_OVERFLOW = 0.11
export PLACE_KEEP_RESIZE_OVERFLOW = 0
export PLACE_PADDING = 1
export PLACE_MAX_DISPLACEMENT = 4000 800
export REPAIR_VT = LVT SLVT
export SLVT_SHARE_MAX = 0.32
export SETUP_MARGIN_PS = 0
export CLOCK_WIRE_LAYER = M5
export SIGNAL_WIRE_LAYER = M2
export SIGNAL_LAYERS = M2-M7
export CLOCK_LAYERS = M4-M7
export LAYER_ADJUSTMENT = 0.25

# repair
export REPAIR_TNS_PCT = 100
export FAST_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_FF_nldm_211120 INVBUF_$(vt)_FF_nldm_220122 OA_$(vt)_FF_nldm_211120 SIMPLE_$(vt)_FF_nldm_211120 SEQ_$(vt)_FF_nldm_220123,$(PLATFORM_DIR)/lib/asap7sc7p5t_$(group).lib))
export HOLD_MARGIN_PS = 10
export HOLD_BUFFER_PCT = 20
export SCAN_HOLD_REPAIR = 0

# clock tree
export MACRO_CLOCK_PIN = clk
export CTS_MACRO_BUFFER = BUFx8_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export CTS_GATE_CLUSTER_SIZE = 5
export GATE_SPLIT_SIZE = 20
export GATE_SPLIT_SPAN = 30
export GATE_SPLIT_DRIVE = ICGx8DC_ASAP7_75t_R
export GATE_DIRECT = 1
export CTS_GATE_CLUSTER_DIAMETER = 50
export CTS_BALANCE_BUFFER = BUFx4_ASAP7_75t_L
export CTS_BALANCE_PS = 10
export CTS_BALANCE_MAX = 40
# buffers after the driver of each tree leaf that drives registers alone (off: 0), and their cell
export CTS_FREE_LEAF_BUFFERS = 1
export CTS_FREE_LEAF_BUFFER = BUFx8_ASAP7_75t_L
export RESTITCH_BAND_PS = 15
export CTS_SETUP_ITERATIONS = 3000
export CTS_HOLD_ITERATIONS = 5000
export CTS_HOLD_ROUNDS = 4

# routing
export TIE_SEPARATION = 1
export GRT_CONGESTION_ITERATIONS = 3
export GRT_ALLOW_CONGESTION = 1
export GRT_REPAIR = 0
export GRT_SETUP_ITERATIONS = 0
export GRT_HOLD_ITERATIONS = 1000

# detailed routing
export ROUTE_THREADS = 14
export SIGNOFF_JOBS = 4
export ROUTE_ITERATIONS = 10
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
export GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_ALLOW_EMPTY = fakeram.*

# eco
# repair on the routed database with its extracted parasitics. On flow-10's routed database
# (eco-1), repair_design inserted 1,783 buffers on 1,045 nets and hold repair 1,035 buffers in
# three rounds (hold -116.5 ps to +10.0 ps); setup repair stopped there with GRT-0703 in the
# incremental global route. On flow-16's routed database (flow-17) the repair
# read -53.7 ps and +10.0 ps before the route, and a route of the changed nets alone stopped on
# unchanged pins without an access point; every net routed again on its guide (flow-18) ended with
# 44 markers after iteration 10 and read -59.4 ps of setup and -1.1 ps of hold on its extraction.
# Setup repair runs since eco-3, without the incremental global route (-53.7 to -39.9 ps before
# the route, 90 endpoints to 3)
# the stage's repair and route (0: the routed database goes on with its extraction, as in flow-23)
export ECO_REPAIR = 1
export ECO_HOLD_MARGIN_PS = 10
export ECO_HOLD_ITERATIONS = 5000
export ECO_SETUP_ITERATIONS = 1000
export ECO_HOLD_ROUNDS = 4
# repair_design on the extracted parasitics, for the slew and capacitance misses that sign-off's
# electrical check found after the route (flow-10: 3,923 slew pins at SS)
export ECO_REPAIR_DESIGN = 1
export ECO_SLEW_MARGIN_PCT = 10
# repair_design also on the scan_en tree, with its case analysis lifted
export ECO_REPAIR_SCAN_EN = 1
# sites kept free beside each new or resized cell at its legalization (0: none)
export ECO_NEW_CELL_PADDING = 0
# a buffer at every output port, which sign-off's electrical check asks for (flow-16: 181 outputs
# without one)
export ECO_BUFFER_PORTS = 1
export ECO_PORT_BUFFER = BUFx4_ASAP7_75t_L
# a buffer beside each input port that reaches logic with none (flow-21's sign-off: 14 inputs),
# but for the clocks and scan_en, which the functional mode holds at 0 and whose tree
# repair_design builds
export ECO_BUFFER_INPUTS = 1
export ECO_INPUTS_UNBUFFERED = clk clk_reg scan_en
# stops the stage after the repair and its reports, without legalization or routing, to judge a
# repair on a routed database within minutes
export ECO_STOP_BEFORE_ROUTE = 0
# routes every net again on its guide after the repair, since a route of the repaired nets alone
# stopped on unchanged pins without an access point (flow-17)
export ECO_REROUTE = 1
# the route of every net ran the router's optimization passes to iteration 10 and stopped with 44
# markers (flow-18), so the stage's route may run longer than the first route's
export ECO_ROUTE_ITERATIONS = 30
export RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# closing eco
# the ECO stage's repair once more on its routed database, with the changed nets alone routed
# again: flow-21's sign-off after the ECO stage's route of every net and the flavour swaps left
# setup at -2.5 ps (1 endpoint) and -10.3 ps on two output ports, hold at FF -10.1 ps on 8
# endpoints, slew over at 234 pins at SS and 14 unbuffered inputs. A route of the changed nets
# alone after a repair of 4,583 instances did not converge (eco-8); the closing repair is meant
# to be small. The settings are the ECO stage's (ECO_*) under the prefix CLOSE_. The stage is a
# pass-through (with its extraction) since eco-11, whose route of the changed nets alone stopped
# on scan pins of unchanged registers without an access point: its repair ran with 1000 hold
# iterations, repair_design and the input buffers on (1, 1), and the ECO stage now buffers the
# inputs before its route of every net
export CLOSE_REPAIR = 1
export CLOSE_HOLD_MARGIN_PS = 10
export CLOSE_HOLD_ITERATIONS = 0
# setup repair stopped with GRT-0703 under the incremental global route (eco-1, eco-2), so the
# setup misses are left to the flavour swap stage that follows
export CLOSE_SETUP_ITERATIONS = 0
export CLOSE_HOLD_ROUNDS = 2
export CLOSE_REPAIR_DESIGN = 0
export CLOSE_SLEW_MARGIN_PCT = 10
# the route of the changed nets alone stopped on scan enable pins of unchanged registers once
# repair_design had rebuilt the scan_en tree (eco-11), so the closing repair leaves that tree
export CLOSE_REPAIR_SCAN_EN = 0
# the three stops of eco-11's route fell on scan pins beside new buffers, so new cells keep a site
# from their neighbours
export CLOSE_NEW_CELL_PADDING = 1
# the outputs have their buffers from the ECO stage
export CLOSE_BUFFER_PORTS = 0
export CLOSE_BUFFER_INPUTS = 0
export CLOSE_INPUTS_UNBUFFERED = clk clk_reg scan_en
export CLOSE_PORT_BUFFER = BUFx4_ASAP7_75t_L
export CLOSE_STOP_BEFORE_ROUTE = 0
export CLOSE_REROUTE = 0
export CLOSE_ROUTE_ITERATIONS = 30

# flavour swap
# setup and hold repair after the ECO stage by flavour swaps alone, which need no route (rounds
# 0: off). A hold swap is taken only on a cell with SWAP_HOLD_SETUP_SLACK_PS of setup slack
export SWAP_SETUP_ROUNDS = 6
export SWAP_SETUP_MARGIN_PS = 5
export SWAP_HOLD_ROUNDS = 4
export SWAP_HOLD_MARGIN_PS = 5
export SWAP_HOLD_SETUP_SLACK_PS = 60
