# Partition settings

DESIGN := lookup_pipe
RTL_FILES := $(sort $(wildcard rtl/lookup_*.v)) rtl/crc_partial.v rtl/clock_gate.v $(sort $(wildcard rtl/sram_*.v))
BLACK_BOXES := fakeram_256x128 fakeram_256x64
SDC_FILE := constraints/lookup_pipe.flow.sdc
CLOCK_PERIOD_PS := 1000
# The partition is built alone, ahead of the top, so it takes 12 of the 15 cores.
THREADS := 12

# synthesis
SYNTH_VT := RVT LVT

# floorplan
CORE_UTILIZATION := 52
PLACED_UTILIZATION_MAX := 65
BANK_MACRO := fakeram_256x128
VERSION_MACRO := fakeram_256x64
MACRO_HALO := 1.08
PIN_SIDE_HALO := 2.16
PIN_LAYER := M5

# placement
CORNERS := SS
PLACE_VT := RVT LVT
PLACE_DENSITY := 0.62
MIN_ROUTING_LAYER := M2
TOP_ROUTING_LAYER := M6
CLOCK_TRUNK_LAYERS := M5 M6

# clock tree and routing
ROUTE_CORNERS := SS FF
CLOCK_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
MACRO_CLOCK_PINS := clk
HOLD_MARGIN_PS := 15
ROUTE_ADJUSTMENT := 0.25
CLOCK_DELAY_STEP_PS := 24
MACRO_CLOCK_LEAD_PS := 50
FILL_CELLS := DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R \
	FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
PARTITION_MASTER :=
PARTITION_CLOCK := core_clk

# clock tree and routing, partition only
# The flow scripts run these steps only when a level sets them.
export CLOCK_LEAF_SINKS := 1
export CLOCK_DELAY_CELL := BUFx4_ASAP7_75t_L
export PORT_CLOCK_BAND_PS := 20
export DATA_SLEW_LIMIT_PS := 280
export UNDER_TRUNK_ROUTE_ADJUSTMENT := 0.85
UPPER_ROUTE_ADJUSTMENT := 0.0

# clock gates and branch trims, partition only
# Each gate is split into groups of registers spanning at most CLOCK_GATE_SPAN_UM (width plus height).
export CLOCK_GATE_CELL := ICGx2_ASAP7_75t_L
export CLOCK_GATE_SPAN_UM := 60
export CLOCK_TRIM_CELLS := BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
