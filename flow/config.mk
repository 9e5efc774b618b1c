# Dieppe-MCDI flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = dieppe
export DESIGN_NICKNAME = dieppe
export PLATFORM = asap7

# Sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE ?= $(PROJECT_DIR)/sdc/dieppe_flow.sdc

# SRAM macros
DIEPPE_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(DIEPPE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(DIEPPE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Synthesis
# The platform defaults to the fast corner, so map at the slow one.
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1

# Keep the east outputs' reset synchronizer and the window blend's select
# copies as modules of their own. Each equals another, and flat synthesis
# would merge them. The front end names each instance's module after its
# path.
export SYNTH_KEEP_MODULES = reset_synchronizer$$dieppe.u_clock_reset.u_east_reset_sync \
  $(foreach field,0 1,$(foreach pixel,0 1 2 3 4 5 6 7,\
    select_register$$dieppe.u_refiner.u_window_fetch.g_vertical[$(field)].g_pixel[$(pixel)].u_select))

# The first Vt named gives the flops and clock buffers. RVT stays for the
# clock gate wrapper's ICGx1_ASAP7_75t_R, and ABC takes SLVT only on its
# critical cones, which keeps it under the specification's 32% of cells.
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) sets a slow clock on this kit. Leave the
# adders to ABC's speed script, and skip the quick ABC pass inside synth.
# ABC_AREA = 1 maps for delay too, but at about a third of the cells in SLVT.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Floorplan
export CORE_UTILIZATION = 52
# Run R1 grew from 7,042.5 um2 of cells after the scan swap to 7,863.9 um2
# of cells and taps when routed, so the core is sized for 1.12 times the
# swapped area. Sizing half a point over the target keeps the die inside
# its goal of 42,500 to 43,350 um2 after rounding to rows and sites.
export CELL_AREA_GROWTH = 1.12
export SIZING_UTILIZATION = 52.5
export CORE_ASPECT_RATIO = 0.625
export UTILIZATION_TOLERANCE = 2
export WINDOW_CHANNEL = 14
export MACRO_ROW_CLEARANCE = 14
export MACRO_HALO = 4
export STRIPE_GAP_ROWS = 8
export CHANNEL_DENSITY = 50
export HALO_DENSITY = 30
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Taps and power grid
export MACRO_ROWS_HALO = 1
export M7_STRAP_PITCH = 10.8
export MESH_PITCH = 6
export BUMP_PITCH = 50
export BUMP_SIZE = 16

# Placement
# Spread the cells over 80% of the free area rather than a fixed density,
# so the target follows the measured cell area.
export PLACE_SPREAD = 0.8
