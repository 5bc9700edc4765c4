include tools/tools.mk

TOP = yambio_evm
WORD_WIDTH ?= 14
THREADS = 8

RTL = $(sort $(wildcard rtl/*.sv))
SDC = flow/constraints/yambio_evm.sdc
CONFIG = flow/config.mk
SCRIPTS = flow/scripts

# kit views, with the standard cells as the stock flow's platform holds them
STOCK_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
        RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
STDCELL_SLOW = $(STOCK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW = $(foreach name,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(name)_slow_1p08V_125C.lib)
SLOW_LIBS = $(STDCELL_SLOW) $(SRAM_SLOW)
TECH_LEF = $(STOCK_PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF = $(STOCK_PLATFORM)/lef/sg13g2_stdcell.lef
SRAM_LEFS = $(foreach name,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(name).lef)
LAYOUT_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

# build output, in a folder of its own or a link that a user makes to a cache
$(if $(wildcard build),,$(shell mkdir -p build))
BUILD = build/$(TOP)
STAMPS = $(BUILD)/stamps
SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(TOP).v
STOCK_WORK = $(BUILD)/stock
RESULTS = $(STOCK_WORK)/results/ihp-sg13g2/$(TOP)/base
PLACE_DIR = $(BUILD)/place
PLACED_DEF = $(PLACE_DIR)/$(TOP).def
EQUIV_DIR = $(realpath build)/$(TOP)/equiv
EARLY_DIR = $(BUILD)/early

STOCK = $(STOCK_FLOW) DESIGN_CONFIG=$(abspath $(CONFIG)) WORK_HOME=$(abspath $(STOCK_WORK))

.DELETE_ON_ERROR:
.PHONY: all power-sources synth synth-widths floorplan place check-floorplan early equiv model-test function ci-flow ci \
  cts grt route final signoff clean FORCE
all: place

# A stage's stamp holds a hash of the content of its inputs and changes only
# with that content, so a stage is redone on an edit and never on a date.
define content_stamp
@mkdir -p $(@D)
@{ echo '$(1)'; cat $(2); } | sha256sum > $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# The layout stages read the config by section, from one label to the next,
# so that a setting restarts the flow at its own stage. Floorplan and
# placement take everything above the clock tree's section.
config_head = $(shell sed '/^\# clock tree$$/,$$d' $(CONFIG) | sha256sum)
config_part = $(shell sed -n '/^\# $(1)$$/,$(if $(2),/^\# $(2)$$/,$$)p' $(CONFIG) | sha256sum)

# synthesis
synth: $(NETLIST)

$(STAMPS)/synth: FORCE
	$(call content_stamp,$(WORD_WIDTH) $(RTL) $(SLOW_LIBS) $(TECH_LEF),$(RTL) $(SDC) tools/synth.tcl)

$(NETLIST): $(STAMPS)/synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(WORD_WIDTH))
	grep -E '^(cells|registers|area)' $(SYNTH_DIR)/results.txt

# trial widths for the area report
synth-widths: $(BUILD)/synth_14/$(TOP).v $(BUILD)/synth_15/$(TOP).v $(NETLIST)
	@for width in 14 15; do echo "WORD_WIDTH $$width:"; grep -E '^(cells|area)' $(BUILD)/synth_$$width/results.txt; done
	@echo "WORD_WIDTH $(WORD_WIDTH):"; grep -E '^(cells|area)' $(SYNTH_DIR)/results.txt

$(STAMPS)/synth_%: FORCE
	$(call content_stamp,$* $(RTL) $(SLOW_LIBS) $(TECH_LEF),$(RTL) $(SDC) tools/synth.tcl)

$(BUILD)/synth_%/$(TOP).v: $(STAMPS)/synth_%
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call synthesize,$(@D),$*)

# floorplan, scan swap, macros, power grid
floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan: $(NETLIST) FORCE
	$(call content_stamp,$(config_head),$(NETLIST) $(SDC) $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/scan_swap.tcl \
	  $(SCRIPTS)/pdn.tcl $(SCRIPTS)/tracks.tcl)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	rm -f $(RESULTS)/1_* $(RESULTS)/2_*
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(STOCK) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# global placement, scan stitch, pins, placement again, repair, legalization
place: $(PLACED_DEF)

$(STAMPS)/place: $(RESULTS)/2_floorplan.odb FORCE
	$(call content_stamp,$(config_head),$(RESULTS)/2_floorplan.odb $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/place_repair.tcl)

$(RESULTS)/3_place.odb: $(STAMPS)/place
	rm -f $(RESULTS)/3_*
	$(STOCK) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc

$(STAMPS)/export: $(RESULTS)/3_place.odb FORCE
	$(call content_stamp,,$(RESULTS)/3_place.odb $(SCRIPTS)/export.tcl $(SCRIPTS)/picture.tcl)

$(PLACED_DEF): $(STAMPS)/export
	mkdir -p $(PLACE_DIR)
	EXPORT_ODB=$(RESULTS)/3_place.odb EXPORT_DEF=$@ $(PNR) $(SCRIPTS)/export.tcl > $(PLACE_DIR)/export.log 2>&1
	PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$@ \
	  PICTURE_PNG=$(PLACE_DIR)/$(TOP).png $(PICTURE) $(SCRIPTS)/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

# floorplan and scan targets on the placed design
check-floorplan: $(PLACED_DEF)
	status=0; \
	$(PYTHON) $(SCRIPTS)/check_floorplan.py --def $(PLACED_DEF) --config $(CONFIG) --lef $(LAYOUT_LEFS) || status=1; \
	CHECK_ODB=$(RESULTS)/3_place.odb $(PNR) $(SCRIPTS)/check_layout.tcl > $(PLACE_DIR)/check_layout.log 2>&1 \
	  || { grep -E 'ERROR|Cut off' $(PLACE_DIR)/check_layout.log | cut -c1-300; status=1; }; \
	exit $$status

# constraints and taps before routing, in every mode and corner
early: $(PLACED_DEF)
	$(SIGNOFF) run signoff/$(TOP).toml --early $(PLACED_DEF) --out $(EARLY_DIR)

# the placed netlist against the RTL, in function (scan_en held at 0)
equiv: $(EQUIV_DIR)/check.log

$(STAMPS)/equiv: $(RESULTS)/3_place.odb FORCE
	$(call content_stamp,$(RTL),$(RESULTS)/3_place.odb $(RTL) tools/equivalence.yaml $(SCRIPTS)/export.tcl)

$(EQUIV_DIR)/check.log: $(STAMPS)/equiv
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call equivalence_reference,$(EQUIV_DIR)/in/reference.v) > $(EQUIV_DIR)/reference.log 2>&1
	EXPORT_ODB=$(RESULTS)/3_place.odb EXPORT_VERILOG=$(EQUIV_DIR)/in/netlist.v EXPORT_DROP_PORTS='scan_out*' \
	  $(PNR) $(SCRIPTS)/export.tcl > $(EQUIV_DIR)/export.log 2>&1
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	$(call equivalence_check,$(EQUIV_DIR)) || { tail -20 $(EQUIV_DIR)/check.log; mv $@ $@.failed; exit 1; }
	tail -3 $@

# the reference model's own tests
model-test:
	$(PYTHON) -m pytest -q model

# bench, coverage and mutants on the RTL, with the lock
function:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/function

# the flow's part of CI
ci-flow:
	$(MAKE) --keep-going check-floorplan early equiv

# every check runs, so that one failure hides no other
ci:
	$(MAKE) --keep-going model-test function ci-flow

# clock tree, with timing repair over the built tree
cts: $(RESULTS)/4_cts.odb

$(STAMPS)/cts: $(RESULTS)/3_place.odb FORCE
	$(call content_stamp,$(call config_part,clock tree,global route),$(RESULTS)/3_place.odb $(SDC) \
	  $(SCRIPTS)/cts_repair.tcl $(SCRIPTS)/clock_leaves.tcl)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	rm -f $(RESULTS)/4_*
	$(STOCK) do-4_1_cts do-4_cts

# global route, with repair on its parasitics; judged before detailed routing
grt: $(RESULTS)/5_1_grt.odb

$(STAMPS)/grt: $(RESULTS)/4_cts.odb FORCE
	$(call content_stamp,$(call config_part,global route,detailed route and fill),$(RESULTS)/4_cts.odb \
	  $(SCRIPTS)/global_route_setup.tcl)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	rm -f $(RESULTS)/5_*
	$(STOCK) do-5_1_grt
	grep -E 'GRT-9010|GRT-9011' $(STOCK_WORK)/logs/ihp-sg13g2/$(TOP)/base/5_1_grt.log | tail -2 || true

# detailed route with antenna repair, then fill cells
route: $(RESULTS)/5_route.odb

$(STAMPS)/route: $(RESULTS)/5_1_grt.odb FORCE
	$(call content_stamp,$(call config_part,detailed route and fill,final),$(RESULTS)/5_1_grt.odb)

$(RESULTS)/5_route.odb: $(STAMPS)/route
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	$(STOCK) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# timing ECO on the routed database, final report, GDS and picture
FINAL_DIR = $(BUILD)/final
FINAL = $(FINAL_DIR)/6_final.def $(FINAL_DIR)/6_final.gds
final: $(FINAL) $(FINAL_DIR)/$(TOP).png

$(STAMPS)/final: $(RESULTS)/5_route.odb FORCE
	$(call content_stamp,$(call config_part,final),$(RESULTS)/5_route.odb $(SCRIPTS)/eco_timing.tcl)

# The GDS is streamed beside the DEF, since the layer file finds the LEFs
# from the DEF's folder, and only then copied.
$(FINAL) &: $(STAMPS)/final
	rm -f $(RESULTS)/6_* $(FINAL)
	$(STOCK) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.def $(RESULTS)/6_final.gds $(FINAL_DIR)/

$(FINAL_DIR)/$(TOP).png: $(FINAL)
	PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$(FINAL_DIR)/6_final.def \
	  PICTURE_PNG=$@ $(PICTURE) $(SCRIPTS)/picture.tcl > $(FINAL_DIR)/picture.log 2>&1

# supply feed points for the drop analysis, where the chip's straps cross
# the block's, written beside the configuration that includes them
power-sources: $(FINAL)
	$(PYTHON) $(SCRIPTS)/power_sources.py --def $(FINAL_DIR)/6_final.def --out signoff/$(TOP)_power.toml

# From a clean checkout: every stage to GDS, the sign-off and the own checks.
# Both checks run, so that one failure hides no other.
signoff: final power-sources
	status=0; \
	$(SIGNOFF) run signoff/$(TOP).toml --out build/signoff/$(TOP) || status=1; \
	$(MAKE) --no-print-directory owncheck || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

FORCE:

# own checks on the latest layout database, beside the sign-off
OWN_DIR = $(BUILD)/owncheck
SHIFT_SDC = flow/constraints/yambio_evm_shift.sdc
LATEST_ODB = $(lastword $(wildcard $(foreach stage,3_place 4_cts 5_route 6_final,$(RESULTS)/$(stage).odb)))
TREE_ODB = $(lastword $(wildcard $(foreach stage,4_cts 5_route 6_final,$(RESULTS)/$(stage).odb)))
FINAL_ODB = $(RESULTS)/6_final.odb
CHECK_FAST_LIBS = $(STOCK_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach name,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(name)_fast_1p32V_m55C.lib)
CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(foreach name,$(SRAMS) RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(KIT)/sg13g2_sram/verilog/$(name).v)
OWN_CHECKS = check-scan check-reset check-clock-slew check-leaves

.PHONY: owncheck $(OWN_CHECKS)
$(OWN_CHECKS) $(OWN_DIR)/netlist.v: THREADS = 4

# every check runs, so that one failure hides no other
owncheck:
	$(MAKE) --no-print-directory --keep-going $(OWN_CHECKS)

$(OWN_DIR)/netlist.v: FORCE
	@test -n "$(LATEST_ODB)" || { echo "FAIL netlist: no placed database in $(RESULTS)"; exit 1; }
	@mkdir -p $(@D)
	@echo "netlist from $(LATEST_ODB)"
	@EXPORT_ODB=$(LATEST_ODB) EXPORT_VERILOG=$@ $(PNR) $(SCRIPTS)/export.tcl > $(OWN_DIR)/export.log 2>&1 \
	  || { tail -5 $(OWN_DIR)/export.log; echo "FAIL netlist: export stopped"; exit 1; }

# shift through all eight chains of the netlist
check-scan: $(OWN_DIR)/netlist.v
	@$(PYTHON) tests/scan_chains.py $< > $(OWN_DIR)/chains.txt || { echo "FAIL scan: chains not traced"; exit 1; }
	@printf '%s\n' $(CELL_MODELS) $< tests/scan_shift_tb.sv > $(OWN_DIR)/scan_files.txt
	@$(call simulate,$(OWN_DIR)/scan_files.txt,scan_shift_tb,$(OWN_DIR)/scan_shift.log,$$(cat $(OWN_DIR)/chains.txt)); \
	status=$$?; grep -E '^(PASS|FAIL|note)|^  [^ ]' $(OWN_DIR)/scan_shift.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $(OWN_DIR)/scan_shift.log; then \
	  echo "FAIL scan: see $(OWN_DIR)/scan_shift.log"; exit 1; fi

# known outputs after both resets, on the RTL and on the netlist
check-reset: $(OWN_DIR)/netlist.v
	@printf '%s\n' $(CELL_MODELS) $(RTL) tests/reset_x_tb.sv > $(OWN_DIR)/reset_rtl_files.txt
	@printf '%s\n' $(CELL_MODELS) $< tests/reset_x_tb.sv > $(OWN_DIR)/reset_netlist_files.txt
	@failed=0; \
	for design in rtl netlist; do \
	  $(call simulate,$(OWN_DIR)/reset_$${design}_files.txt,reset_x_tb,$(OWN_DIR)/reset_$$design.log,); \
	  status=$$?; echo "$$design:"; grep -E '^(PASS|FAIL|note)|^  [^ ]' $(OWN_DIR)/reset_$$design.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^RESET PASS' $(OWN_DIR)/reset_$$design.log; then \
	    echo "FAIL reset $$design: see $(OWN_DIR)/reset_$$design.log"; failed=1; fi; \
	done; \
	exit $$failed

# clock tree slew on the final layout, where the constraints limit it
check-clock-slew:
	@mkdir -p $(OWN_DIR)/slew
	@SLEW_MODES="func $(SDC) shift $(SHIFT_SDC)" SLEW_CORNERS="slow fast" SLEW_LIBS_SLOW="$(SLOW_LIBS)" \
	  SLEW_LIBS_FAST="$(CHECK_FAST_LIBS)" SLEW_ODB=$(FINAL_ODB) SLEW_OUT=$(OWN_DIR)/slew \
	  SLEW_RCX_RULES=$(STOCK_PLATFORM)/rcx_patterns.rules \
	  $(PNR) $(SCRIPTS)/clock_slew.tcl > $(OWN_DIR)/slew/clock_slew.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|note)' $(OWN_DIR)/slew/clock_slew.log; \
	if [ $$status -ne 0 ]; then grep -q '^FAIL' $(OWN_DIR)/slew/clock_slew.log || tail -3 $(OWN_DIR)/slew/clock_slew.log; \
	  echo "FAIL clock slew: see $(OWN_DIR)/slew/clock_slew.log"; exit 1; fi

# spare sinks on the clock leaves for the ECO flops
check-leaves:
	@test -n "$(TREE_ODB)" || { echo "FAIL leaf slots: no database after the clock tree in $(RESULTS)"; exit 1; }
	@mkdir -p $(OWN_DIR)
	@echo "leaves of $(TREE_ODB)"
	@LEAF_ODB=$(TREE_ODB) $(PNR) $(SCRIPTS)/leaf_slots.tcl > $(OWN_DIR)/leaf_slots.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|NOTE|clock network)' $(OWN_DIR)/leaf_slots.log; \
	if [ $$status -ne 0 ]; then grep -q '^FAIL' $(OWN_DIR)/leaf_slots.log || tail -3 $(OWN_DIR)/leaf_slots.log; \
	  echo "FAIL leaf slots: see $(OWN_DIR)/leaf_slots.log"; exit 1; fi
