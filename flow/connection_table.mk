# Top settings

# The top is built after its partition, beside the partition's signoff, so it takes 12 threads.
THREADS := 12

DESIGN := connection_table
RTL_FILES := rtl/connection_table.v $(sort $(wildcard rtl/table_*.v)) rtl/reset_sync.v rtl/bit_sync.v \
	rtl/clock_gate.v $(sort $(wildcard rtl/regfile_*.v))
BLACK_BOXES := fakeregfile_128x64 fakeregfile_64x64 lookup_pipe
SDC_FILE := constraints/connection_table.flow.sdc
CLOCK_PERIOD_PS := 1000

# partition views
PARTITION_VIEWS := build/lookup_pipe/views
SYNTH_INPUTS := $(PARTITION_VIEWS)/lookup_pipe.v
STAGE_INPUTS := $(PARTITION_VIEWS)/lookup_pipe.lef $(PARTITION_VIEWS)/lookup_pipe_SS.lib

# synthesis
SYNTH_VT := RVT LVT

# floorplan
# The top's utilization is judged as its own cells over the core that the macros and their keep-outs
# leave free.
CORE_UTILIZATION := 10
PLACED_UTILIZATION_MAX := 30
PARTITION_CHANNEL := 10
NORTH_STRIP := 77
EAST_COLUMN := 50
MACRO_HALO := 1.08
PIN_SIDE_HALO := 2.16
PIN_LAYER := M5
FILTER_MACRO := fakeregfile_128x64
FILTER_CHANNEL := 10
QUEUE_MACRO := fakeregfile_64x64

# pins and power
PINS_SCRIPT := flow/connection_table.pins.tcl
PDN_SCRIPT := flow/connection_table.pdn.tcl

# placement
GLOBAL_PLACE_SCRIPT := flow/connection_table.global_place.tcl
DETAIL_PLACE_SCRIPT := flow/connection_table.detail_place.tcl
CORNERS := SS
# SLVT is read for the tap delay chains below (about 120 cells); timing repair may use it too, under the
# specification's 35% share.
PLACE_VT := RVT LVT SLVT
PLACE_DENSITY := 0.62
RESIZE_SCRIPT := flow/connection_table.resize.tcl
# Nets between the strip and cells below the partitions' top edge are split at the top of their column, so
# that no repeater lands on both sides of a partition (flow/connection_table.detour.tcl).
DETOUR_SCRIPTS := flow/connection_table.detour.tcl
export DETOUR_BUFFER := BUFx8_ASAP7_75t_L
export DETOUR_CLOCK_BUFFER := BUFx8_ASAP7_75t_L
# Each pipe's reset synchronizer drives the gates at its ready and valid pins down the channel beside its
# partition, with this buffer at the top and the foot of the channel (flow/connection_table.detail_place.tcl).
export RESET_GATING_BUFFER := BUFx16f_ASAP7_75t_L
# rst_n stands this far west of the first filter macro east of the clock pin (flow/connection_table.pins.tcl).
export RESET_PIN_CLEARANCE := 5.0
# east_reset_sync stands beside learn_valid, and its inverter and the gates of learn_valid and insert_ready are
# sized and placed beside it and their port buffers (flow/connection_table.detail_place.tcl).
export EAST_RESET_INVERTER := INVx3_ASAP7_75t_R
export EAST_PORT_BUFFER := BUFx6f_ASAP7_75t_R
MIN_ROUTING_LAYER := M2
TOP_ROUTING_LAYER := M7
CLOCK_TRUNK_LAYERS := M6 M7
PICTURE_SCRIPT := flow/connection_table.picture.tcl
# Scan chains of the top's own flops
# The top has 8 scan ports of its own, one taken by the 85 flops of apb_clk, and 7,175 flops on core_clk since the
# insert transport was pipelined, so its chains may hold up to 1,100 flops.
export SCAN_CHAIN_LIMIT := 1100

# clock tree and routing
# The partitions' clock pins are moved ahead of the top's registers by the partition's own insertion delay,
# which the report beside its slow view gives.
ROUTE_CORNERS := SS FF
CLOCK_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
# The branches below the taps are built in SLVT, whose delay falls from SS to FF by about the factor of the
# partition's tree (0.63, with its wire), where LVT falls by about 0.58. On LVT buffers and gates the SS and FF
# offsets of pipe 2's tap lay 22.7 ps apart in run T25's first tree, and the stage stopped at 15.0 ps.
CLOCK_BUFFERS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
MACRO_CLOCK_PINS := clk rclk wclk
HOLD_MARGIN_PS := 10
ROUTE_ADJUSTMENT := 0.25
CLOCK_DELAY_STEP_PS := 24
# The top's tree stage lays one trunk from the clock port with a tap above each partition's clock pin, and
# balances each branch below it (flow/connection_table.clock.tcl).
CTS_SCRIPT := flow/connection_table.cts.tcl
# Each clock gate is cloned for every group of its registers spanning at most CLOCK_GATE_SPAN_UM (width plus
# height), as in the partition.
export CLOCK_GATE_CELL := ICGx2_ASAP7_75t_SL
export CLOCK_GATE_SPAN_UM := 60
CLOCK_SCRIPTS := flow/clock.tcl flow/connection_table.clock.tcl flow/connection_table.detour.tcl
export CLOCK_TARGET_QUANTILE := 0.995
# Each tap's register branch is delayed below the tap with root-size buffers, centred between SS and FF, and
# the stage fails when a partition's registers lie more than the limit from the top's at its tap at either
# corner. The buffers are SLVT because the partition's shorter tree speeds up from SS to FF by 0.64 to 0.67,
# close to an SLVT BUFx12f's 0.62 to 0.66, where an LVT one gives 0.57 to 0.62 and left a tap's SS and FF
# offsets up to 28.5 ps apart (run T24).
export TAP_DELAY_CELL := BUFx12f_ASAP7_75t_SL
export TAP_OFFSET_LIMIT_PS := 15
MACRO_CLOCK_LEAD_PS := 50
# The port registers of the core clock are brought to within 20 ps of the mean, as in the partition, and data
# slews are held to 280 ps from the tree stage on: the partitions' pins have no slew limit of their own.
export TOP_PORT_BAND_PS := 20
export DATA_SLEW_LIMIT_PS := 280
# Global routing accepts overflow at the top and reports it. The routed top gets the partition's repair round
# with setup repair added, and its partitions' clock pins are aligned again on the extracted tree.
GLOBAL_ROUTE_SCRIPT := flow/connection_table.global_route.tcl
export ECO_SETUP_REPAIR := 1
# The repair round times the nets it changes on placement estimates and then routes every net again. In run
# T26 it ended at +1.0 ps and the routed result read -86.7 ps, so it repairs to a margin.
export ECO_SETUP_MARGIN_PS := 50
PARTITION_MASTER := lookup_pipe
PARTITION_CLOCK := core_clk
PARTITION_CLOCK_REPORT := build/lookup_pipe/reports/view_SS_clock.txt
BLOCK_GDS := build/lookup_pipe/6_final.gds
FILL_CELLS := DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R \
	FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
