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
# Macros take 1,284,408 um2 and the cells placed at WORD_WIDTH 14, with scan
# flops and repair cells, about 1,359,000 um2. At 46% utilization the core
# needs 5.75 mm2, which at 1.5:1 is 2,937 x 1,958 um. The core is rounded to
# 2,940 x 1,960 um inside a 10 um margin.
export DIE_AREA = 0 0 2960 1980
export CORE_AREA = 10 10 2950 1970
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/scripts/floorplan.tcl
export MAKE_TRACKS = $(FLOW_ROOT)/scripts/tracks.tcl

# The floorplan script sets each macro's halo, with more room on its pin edge.
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(FLOW_ROOT)/scripts/pdn.tcl

# The netlist's buffers are removed ahead of placement, and not repaired for
# timing on a floorplan that has no wires yet: there the reset and enable nets
# read tens of nanoseconds late and the repair strung about 2,900 buffers on
# them, which placement kept (runs/utilization.rst).
export REMOVE_ABC_BUFFERS = 1

# placement
export PLACE_DENSITY = 0.60
# Timing-driven placement weights nets by slack, and its trial repairs are
# undone, since it kept about 7,400 buffers (58,600 um2) that the repairs
# after legalization do not need (runs/utilization.rst).
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/scripts/place_repair.tcl

# clock tree
# Liberty's fanout limit of 8 binds the tree, so no leaf takes more sinks.
# Skew is bounded, or the tree builder spends it on data paths. No buffer
# distance is given, because one of 160 to 400 um made the tree 16 to 36
# levels deep against 11 without.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.1

# Timing is repaired in the post-tree script, once the constraints have been
# read again over the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/scripts/cts_repair.tcl
export LAYOUT_SDC := $(SDC_FILE)

# Margins of the repairs after the tree and after global route. They have
# names of their own, because the floorplan's repair would read the stock
# ones. Hold is repaired with 0.1 ns in hand, because the SRAMs' inputs lose
# some of it once routed.
export LAYOUT_SETUP_MARGIN = 0.1
export LAYOUT_HOLD_MARGIN = 0.1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/scripts/global_route_setup.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose

# detailed route and fill
# Plain fill cells only, because the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# final
# The timing ECO on the routed database runs after the density-fill step,
# which copies the routed database unchanged.
export POST_DENSITY_FILL_TCL = $(FLOW_ROOT)/scripts/eco_timing.tcl
export LAYOUT_ECO_HOLD_MARGIN = 0.05
