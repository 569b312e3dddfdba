# Partition settings

DESIGN := lookup_pipe
RTL_FILES := $(sort $(wildcard rtl/lookup_*.v)) rtl/crc_partial.v rtl/clock_gate.v $(sort $(wildcard rtl/sram_*.v))
BLACK_BOXES := fakeram_256x128 fakeram_256x64
SDC_FILE := constraints/lookup_pipe.flow.sdc
CLOCK_PERIOD_PS := 1000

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
