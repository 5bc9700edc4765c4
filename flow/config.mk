export DESIGN_NAME = yambio_evm
export PLATFORM = ihp-sg13g2

FLOW_ROOT := $(abspath $(dir $(DESIGN_CONFIG)))
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist \
        RM_IHPSG13_2P_256x32_c2_bm_bist \
        RM_IHPSG13_1P_64x64_c2_bm_bist \
        RM_IHPSG13_1P_512x64_c2_bm_bist

# libraries and corners
export ADDITIONAL_LEFS = $(foreach name,$(SRAMS),$(SRAM_HOME)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAMS),$(SRAM_HOME)/gds/$(name).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAMS),$(SRAM_HOME)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAMS),$(SRAM_HOME)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAMS),$(SRAM_HOME)/lib/$(name)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export SDC_FILE = $(FLOW_ROOT)/constraints/yambio_evm.sdc

# fixed so that runs repeat
export NUM_CORES = 8

# floorplan
# Macros take 1,284,408 um2 and the placed cells with scan were estimated at
# 720,000 um2. At 46% utilization the core needs 4.36 mm2, which at 1.5:1 is
# 2,557 x 1,705 um. The die is rounded to 2,560 x 1,700 um with a 10 um margin.
export DIE_AREA = 0 0 2560 1700
export CORE_AREA = 10 10 2550 1690
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/scripts/floorplan.tcl

# The floorplan script sets each macro's halo, with more room on its pin edge.
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(FLOW_ROOT)/scripts/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/scripts/place_repair.tcl
