# Top settings

DESIGN := connection_table
RTL_FILES ?= rtl/connection_table.v $(sort $(wildcard rtl/table_*.v)) rtl/reset_sync.v rtl/bit_sync.v \
	rtl/clock_gate.v $(sort $(wildcard rtl/regfile_*.v))
BLACK_BOXES := fakeregfile_128x64 fakeregfile_64x64 lookup_pipe
SDC_FILE := constraints/connection_table.flow.sdc
CLOCK_PERIOD_PS := 1000

# synthesis
SYNTH_VT := RVT LVT

# floorplan
DIE_WIDTH := 690.048
DIE_HEIGHT := 285.12
PARTITION_CHANNEL := 10
NORTH_STRIP := 75
EAST_COLUMN := 50
MACRO_HALO := 1.08
PIN_SIDE_HALO := 2.16
PIN_LAYER := M5
FILTER_MACRO := fakeregfile_128x64
QUEUE_MACRO := fakeregfile_64x64

# placement
CORNERS := SS
PLACE_VT := RVT LVT
PLACE_DENSITY := 0.62
MIN_ROUTING_LAYER := M2
TOP_ROUTING_LAYER := M7
CLOCK_TRUNK_LAYERS := M6 M7
