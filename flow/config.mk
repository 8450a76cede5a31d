# rmd_top on ASAP7, flat, for OpenROAD-flow-scripts run from the repository root

export DESIGN_NAME     = rmd_top
export DESIGN_NICKNAME = rmd
export PLATFORM        = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE            = constraints/flow.sdc
# The flow's later steps unset SDC_FILE, so the checks read this one.
export FLOW_SDC            = constraints/flow.sdc

# Libraries: LVT first, SLVT where timing asks for it
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SRAM_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export SRAM_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS += $(SRAM_LEFS)
export ADDITIONAL_LIBS += $(SRAM_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# The platform bars scan flops and sets this list after ours, so it is
# overridden. Cells without a scan twin stay barred. The kit's delay cells
# (HB1xp67 to HB4xp67) are let through the xp bar for hold repair, which
# otherwise strung BUFx2 and BUFx4 chains on the bus inputs, the MPM store
# and the configuration crossing (run 032: 2,462 hold cells against 3,409).
override export DONT_USE_CELLS = *x1p*_ASAP7* [A-GI-Z]*xp*_ASAP7* HAxp5* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*

# Floorplan
# The four-lane part takes its own outline from the 47% rule
# (flow/outline.tcl), with every flop counted as its scan twin. It keeps
# release 1.1's rows, so the core stays 129.06 um tall and the width alone
# grows. The outline was derived at the part's first synthesis (run 035)
# and is fixed here from its RTL freeze; without DIE_AREA and CORE_AREA the
# script derives it again from CORE_HEIGHT. The pins follow their units
# along the new edges in release 1.1's order, and the bus keeps release
# 1.1's tracks (flow/pins.tcl).
export DIE_AREA                = 0 0 280.368 131.76
export CORE_AREA               = 1.35 1.35 279.018 130.41
export CORE_HEIGHT             = 129.06
export PIN_ORDER_VIEW          = signoff/release-1.1-pins.def
export CORE_UTILIZATION_TARGET = 47
export BUS_BAND_HEIGHT         = 42
export MACRO_HALO              = 2
export TILE_CHANNEL_WIDTH      = 12
# Fill of the bus rank fences at the floorplan, which leaves room for their
# hold and port buffers; the unit regions share the rest of the core
export REGION_FILL             = 0.40
# Width of fetch's strip in front of the line buffer's read pins
export READ_STRIP_WIDTH        = 10
export REGION_FILL_LIMIT       = 0.65
export MACRO_PLACE_HALO        = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_ROWS_HALO_X       = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y       = $(MACRO_HALO)
export PRE_FLOORPLAN_TCL       = flow/outline.tcl
export POST_FLOORPLAN_TCL      = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL     = flow/macros_on_track.tcl
export POST_MACRO_PLACE_TCL    = flow/regions.tcl
export PDN_TCL                 = flow/pdn.tcl
# Power grid (specification, Power). The M5 to M8 via stack lands on M6 and
# M7 pads as tall as the M8 strap is wide, and the deck limits an M6 shape's
# vertical width to 640 nm, so the M8 straps are 0.6 um (1.0 um gave 111
# M6.W.2 markers at sign-off); M9 carries no such stack. Pitches are those
# of one rail; the other rail lies half a pitch away.
export PDN_M5_WIDTH  = 0.216
export PDN_SRAM_M5_WIDTH = 0.504
export PDN_SRAM_M5_PITCH = 2.7
export PDN_M8_WIDTH  = 0.6
export PDN_M8_PITCH  = 10.8
export PDN_M8_OFFSET = 2.0
export PDN_M9_WIDTH  = 1.6
export PDN_M9_PITCH  = 10.0
# The chip's bump lattice in the block's coordinates: one VSS bump column
# at BUMP_VSS_X, a row at BUMP_VSS_Y, every BUMP_PITCH; VDD half a pitch
# away in x and y.
export BUMP_PITCH = 50
export BUMP_VSS_X = 5
export BUMP_VSS_Y = 3
export BUMP_PAD   = 16
export POST_PDN_TCL            = flow/pins.tcl

# Routing layers: signals up to M7, M8 and M9 for the supply mesh
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
# Just above the cells' share of the core outside the macros, so that they
# spread over the whole core
export PLACE_DENSITY          = 0.52
# Scan chains stitched, then the SRAM clock gates sized and placed beside
# their macros' clock pins (flow/sram_gates.tcl sources flow/scan_stitch.tcl)
export POST_GLOBAL_PLACE_TCL  = flow/sram_gates.tcl
# Into a macro clock pin and a short wire (27 fF) from a 40 ps edge, the RTL's
# LVT ICGx2 takes 89 ps at SS and 43 ps at FF and gives the pin a 160 ps edge.
# The SLVT ICGx5 takes 47 and 27 ps with 61 and 32 ps edges, close to the
# tree's SLVT leaf buffers, so the gate tracks the tree across the corners.
# Its clock pin loads the tree as the ICGx2's does, and a gate that is
# switched off draws the same at every drive.
export SRAM_CLOCK_GATE        = ICGx5_ASAP7_75t_SL
# Spare groups and the revision ties go in before detailed placement, and
# then every cell joins the region it stands in (flow/spares.tcl).
export PRE_DETAIL_PLACE_TCL   = flow/spares.tcl
export POST_DETAIL_PLACE_TCL  = flow/place_repair.tcl
# SLVT on the failing cones before the setup repair (flow/slvt_cones.tcl), in
# ps of slack at placement and percent of the cells. The cap leaves room in
# the specification's 32% for the SLVT clock tree and the later repairs.
export SLVT_SLACK             = 20
export SLVT_SHARE_CAP         = 20
export SCAN_CHAINS            = 16
export SYNC_INPUTS            = rst_n presetn
export SCAN_ENABLE_FANOUT     = 24
