export DESIGN_NAME = chromite_gw
export DESIGN_NICKNAME = chromite_gw
export SRAM_NAMES = fakeram_256x128
export POST_PDN_TCL = $(PROJECT)/flow/chromite_gw/post_pdn.tcl
export SYNTH_CANONICALIZE_TCL = $(PROJECT)/flow/chromite_gw/synth_keep.tcl

include $(PROJECT)/flow/common/config.mk

export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT)/constraints/chromite_gw_flow.sdc

# hardened partition and pma, as views
BUS_GROUP_VIEWS ?= $(PROJECT)/build/flow/bus_group/abstract
export ADDITIONAL_LEFS += $(PROJECT)/views/uplink_pma.lef $(BUS_GROUP_VIEWS)/bus_group.lef
export ADDITIONAL_LIBS += $(PROJECT)/views/uplink_pma_ss.lib $(BUS_GROUP_VIEWS)/bus_group_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(PROJECT)/views/uplink_pma_ff.lib $(BUS_GROUP_VIEWS)/bus_group_fast.lib
export SYNTH_BLACKBOXES = bus_group uplink_pma

# outline: partitions in a row from the west under the spine, the frame
# buffers and the pma east of them. The fabric and test pins stand beside the
# spine, which their wires run along, so the partitions start at the west
# edge; the partitions' pins are all on their north edges, so the channels
# between them carry no wire.
# Core margins: north and south a multiple of the 0.27 um rows, so that the
# rows' rails fall on the M2 tracks (a 0.864 um margin put them between the
# tracks and overflowed global routing by 1,246); east and west on the
# macros' 0.432 um grid, so that G0 stands on the core's west edge.
export CORE_MARGIN = 1.08
export CORE_MARGIN_X = 0.864
export WEST_CHANNEL = 0
export PARTITION_CHANNEL = 1.08
# The spine's busiest cut carries under 300 nets since the header registers
# moved east and the chains were striped, against 320 tracks of M4 and M6
# (33.9 a micron) at 9.45 um.
export SPINE_HEIGHT = 9.45
# west pins beside the spine, or along the whole edge (edge)
export WEST_PINS ?= spine
export MACRO_GAP = 1.08
# Every wire between the logic under the SRAM row and the spine turns north
# between G3 and the row, so the row stands a channel away from G3.
export EAST_CHANNEL = 8.64
# Each shared channel faces the pin edges of two SRAMs, 534 pins on M4 along
# 84 um, and its 11 um give 707 vertical tracks on M3, M5 and M7.
export SHARED_CHANNEL = 11.016
export PMA_HALO = 10.0
export REGISTER_STRIP = 5.4
export FRAME_BUFFERS ?=
export TARGET_UTILIZATION = 56
export FLOORPLAN_AREA_MK = $(WORK_HOME)/outline.mk
-include $(FLOORPLAN_AREA_MK)

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.50
export TAPCELL_TCL = $(PROJECT)/flow/chromite_gw/tapcell.tcl
export PRE_GLOBAL_PLACE_TCL = $(PROJECT)/flow/chromite_gw/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/chromite_gw/post_global_place.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/chromite_gw/pre_final_report.tcl

# buffers that repair puts over a partition reach the spine's rows
export DETAIL_PLACEMENT_ARGS = -max_displacement {150 150}
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/chromite_gw/legalize.tcl
