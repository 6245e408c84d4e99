export DESIGN_NAME = bus_group
export DESIGN_NICKNAME = bus_group
export SRAM_NAMES = fakeram_256x64 fakeram7_128x64 fakeram_256x128

include $(PROJECT)/flow/common/config.mk
export SYNTH_CANONICALIZE_TCL = $(PROJECT)/flow/bus_group/synth_states.tcl

export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT)/rtl/bus_group/*.sv))
export SDC_FILE = $(PROJECT)/constraints/bus_group_flow.sdc

# outline: the height is the top's row of partitions under its spine
export CORE_HEIGHT = 197.64
export CORE_MARGIN = 1.08
export TARGET_UTILIZATION = 56
export FLOORPLAN_AREA_MK = $(WORK_HOME)/outline.mk
-include $(FLOORPLAN_AREA_MK)

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.62
