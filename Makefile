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
  cts grt route final signoff release clean FORCE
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
	$(call content_stamp,$(config_head),$(RESULTS)/2_floorplan.odb $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/spare_cells.tcl $(SCRIPTS)/place_repair.tcl \
	  $(SCRIPTS)/sync_pairs.tcl $(SCRIPTS)/reset_tree.tcl)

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
	$(PYTHON) $(SCRIPTS)/check_floorplan.py --def $(PLACED_DEF) --config $(CONFIG) --lef $(LAYOUT_LEFS) --pending signoff/pending || status=1; \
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

# the drawn cases that the design reads outside their bounds, run apart from the
# sign-off's bench; this target fails until the back-ends read them right
.PHONY: open-cases
open-cases:
	$(SIGNOFF) run signoff/$(TOP)_open.toml --only lock,design,bench -j 4 --out $(BUILD)/open_cases

# proofs that mutants left by the bench change nothing the design reads
# Each proof runs on a copy of the RTL patched with a shadow of what the mutant
# changes and its assertions. Every proof runs, and an undecided one fails.
PROOFS = slot_reduction_total_xx integer_sqrt_done slot_reduction_xx_mantissa factor_solver_gain window_backend_solver_side factor_solver_fa_im window_backend_fit_start
PROOF_FILES = tests/proofs
PROOF_DIR = $(BUILD)/proofs
SBY = sby

.PHONY: mutant-proofs
mutant-proofs:
	@failed=0; \
	for name in $(PROOFS); do \
	  dir=$(PROOF_DIR)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  missing=; \
	  for tool in $(SBY) yosys yosys-smtbmc z3; do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	  for file in $(PROOF_FILES)/$$name.sby $(PROOF_FILES)/$$name.patch; do test -f $$file || missing="$$missing $$file"; done; \
	  if [ -n "$$missing" ]; then echo "FAIL proof $$name: not found:$$missing"; failed=1; continue; fi; \
	  cp -r rtl $$dir/rtl; cp $(PROOF_FILES)/$$name.sby $$dir/; \
	  if ! patch -p1 --fuzz=0 -d $$dir < $(PROOF_FILES)/$$name.patch > $$dir/patch.log 2>&1; then \
	    echo "FAIL proof $$name: the patch does not apply, see $$dir/patch.log"; failed=1; continue; fi; \
	  start=$$(date +%s.%N); \
	  (cd $$dir && $(SBY) -f $$name.sby) > $$dir/sby.log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	  result=$$(sed -n 's/.*\] DONE (\([A-Z]*\), rc=.*/\1/p' $$dir/sby.log); \
	  depth=$$(sed -n 's/^depth *//p' $$dir/$$name.sby); \
	  if [ $$status -eq 0 ] && [ "$$result" = PASS ] \
	    && grep -q 'summary: successful proof by k-induction' $$dir/sby.log; then \
	    echo "PASS proof $$name: successful proof by k-induction, depth $$depth, $$seconds s"; \
	  elif [ -n "$$result" ]; then \
	    detail=$$( { sed -n 's/.*summary: *\(.*return.*\|failed assertion .*\)$$/\1/p' $$dir/sby.log; \
	      sed -n 's/.*\(ERROR: .*\)/\1/p' $$dir/sby.log | head -1; } | awk '!seen[$$0]++ { printf "%s%s", (n++ ? "; " : ""), $$0 }'); \
	    echo "FAIL proof $$name: $$result after $$seconds s, $$detail"; failed=1; \
	  else \
	    echo "FAIL proof $$name: no result, exit code $$status, see $$dir/sby.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# unit clock gates on the RTL, shut while their units idle and open in scan
GATE_DIR = $(BUILD)/gates
GATE_FILES = tests/clock_gate_tb.sv tests/cases/twiddle.hex \
  $(foreach file,config samples descriptors expected,tests/cases/floored_d2/$(file).hex)
GATE_TIMEOUT = 300

.PHONY: check-clock-gates
check-clock-gates:
	@mkdir -p $(GATE_DIR)
	@missing="$(if $(RTL),, rtl/*.sv)"; \
	for file in $(CELL_MODELS) $(RTL) $(GATE_FILES); do test -f $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "FAIL clock gates: not found:$$missing"; exit 1; fi
	@printf '%s\n' $(CELL_MODELS) $(RTL) tests/clock_gate_tb.sv > $(GATE_DIR)/files.txt
	@start=$$(date +%s.%N); \
	timeout $(GATE_TIMEOUT) $(call simulate,$(GATE_DIR)/files.txt,clock_gate_tb,$(GATE_DIR)/clock_gate.log,); \
	status=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	grep -E '^(PASS|FAIL|note)|^  [^ ]' $(GATE_DIR)/clock_gate.log; \
	if [ $$status -ne 0 ] || ! grep -q '^GATES PASS' $(GATE_DIR)/clock_gate.log; then \
	  reason="exit code $$status after $$seconds s"; \
	  [ $$status -eq 124 ] && reason="stopped at the time-out of $(GATE_TIMEOUT) s"; \
	  echo "FAIL clock gates: $$reason, see $(GATE_DIR)/clock_gate.log"; exit 1; fi; \
	echo "PASS clock gates: $$(sed -n 's/^GATES PASS: //p' $(GATE_DIR)/clock_gate.log), $$seconds s"

# fit unit and comparison against the model's arithmetic, on sums and code
# pairs that the generator writes
FIT_DIR = $(BUILD)/fit_unit
FIT_FILES = rtl/fit_unit.sv rtl/fit_below.sv rtl/leading_zero_count.sv rtl/evm_encoder.sv tests/fit_unit_tb.sv
FIT_TIMEOUT = 300
FIT_PYTHON = /usr/bin/python3

.PHONY: check-fit-unit
check-fit-unit:
	@mkdir -p $(FIT_DIR)
	@missing=; \
	for file in $(FIT_FILES) tests/fit_unit_vectors.py; do test -f $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "FAIL fit unit: not found:$$missing"; exit 1; fi
	@$(FIT_PYTHON) tests/fit_unit_vectors.py --out $(FIT_DIR) > $(FIT_DIR)/vectors.log 2>&1 \
	  || { tail -5 $(FIT_DIR)/vectors.log; echo "FAIL fit unit: no vectors written"; exit 1; }
	@printf '%s\n' $(FIT_FILES) > $(FIT_DIR)/files.txt
	@start=$$(date +%s.%N); \
	timeout $(FIT_TIMEOUT) $(call simulate,$(FIT_DIR)/files.txt,fit_unit_tb,$(FIT_DIR)/fit_unit.log,+vectors=$(FIT_DIR)); \
	status=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	grep -E '^FAIL|^  [^ ]' $(FIT_DIR)/fit_unit.log; \
	if [ $$status -ne 0 ] || ! grep -q '^FIT PASS' $(FIT_DIR)/fit_unit.log; then \
	  reason="exit code $$status after $$seconds s"; \
	  [ $$status -eq 124 ] && reason="stopped at the time-out of $(FIT_TIMEOUT) s"; \
	  echo "FAIL fit unit: $$reason, see $(FIT_DIR)/fit_unit.log"; exit 1; fi; \
	echo "PASS fit unit: $$(sed -n 's/^FIT PASS: //p' $(FIT_DIR)/fit_unit.log), $$seconds s"

# twiddle macro pins on the elaborated RTL, driven from flops without an
# asynchronous clear or set and clocked without a unit clock gate
TWIDDLE_DIR = $(BUILD)/twiddle
TWIDDLE_MACRO = RM_IHPSG13_1P_64x64_c2_bm_bist
TWIDDLE_INSTANCES = 2
TWIDDLE_TIMEOUT = 300
TWIDDLE_ELABORATE = $(foreach lib,$(STDCELL_SLOW) $(SRAM_SLOW),read_liberty -lib $(lib);) \
  read_slang -G WORD_WIDTH=$(WORD_WIDTH) --top $(TOP) $(RTL); \
  hierarchy -top $(TOP); proc; flatten; opt_clean; write_json $(TWIDDLE_DIR)/design.json

.PHONY: check-twiddle-drivers
check-twiddle-drivers:
	@mkdir -p $(TWIDDLE_DIR)
	@rm -f $(TWIDDLE_DIR)/design.json
	@missing="$(if $(RTL),, rtl/*.sv)"; \
	for tool in yosys $(PYTHON); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	for file in $(STDCELL_SLOW) $(SRAM_SLOW) $(RTL) tests/twiddle_drivers.py; do test -f $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "FAIL twiddle drivers: not found:$$missing"; exit 1; fi
	@timeout $(TWIDDLE_TIMEOUT) yosys -q -l $(TWIDDLE_DIR)/yosys.log -p '$(TWIDDLE_ELABORATE)' > /dev/null 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || [ ! -s $(TWIDDLE_DIR)/design.json ]; then \
	  reason="exit code $$status"; \
	  [ $$status -eq 124 ] && reason="the time-out of $(TWIDDLE_TIMEOUT) s"; \
	  tail -5 $(TWIDDLE_DIR)/yosys.log; echo "FAIL twiddle drivers: elaboration stopped at $$reason"; exit 1; fi
	@$(PYTHON) tests/twiddle_drivers.py $(TWIDDLE_DIR)/design.json --top $(TOP) --macro $(TWIDDLE_MACRO) --count $(TWIDDLE_INSTANCES) \
	  --clock-pin A_CLK --liberty $(STDCELL_SLOW) > $(TWIDDLE_DIR)/report.txt 2>&1; \
	status=$$?; \
	grep -v ': constant$$' $(TWIDDLE_DIR)/report.txt; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS twiddle drivers' $(TWIDDLE_DIR)/report.txt; then \
	  grep -q '^FAIL twiddle drivers' $(TWIDDLE_DIR)/report.txt || echo "FAIL twiddle drivers: exit code $$status"; exit 1; fi

# the flow's part of CI, up to the clock tree
ci-flow:
	$(MAKE) --keep-going check-floorplan early equiv check-tree-leaves

# every check runs, so that one failure hides no other
ci:
	$(MAKE) --keep-going model-test function mutant-proofs check-clock-gates check-fit-unit check-twiddle-drivers \
	  ci-flow

# clock tree, with timing repair over the built tree
cts: $(RESULTS)/4_cts.odb

$(STAMPS)/cts: $(RESULTS)/3_place.odb FORCE
	$(call content_stamp,$(call config_part,clock tree,global route),$(RESULTS)/3_place.odb $(SDC) \
	  $(SCRIPTS)/cts_repair.tcl $(SCRIPTS)/clock_leaves.tcl $(SCRIPTS)/sync_pairs.tcl)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	rm -f $(RESULTS)/4_*
	$(STOCK) do-4_1_cts do-4_cts

# global route, with repair on its parasitics; judged before detailed routing
grt: $(RESULTS)/5_1_grt.odb

$(STAMPS)/grt: $(RESULTS)/4_cts.odb FORCE
	$(call content_stamp,$(call config_part,global route,detailed route and fill),$(RESULTS)/4_cts.odb \
	  $(SCRIPTS)/global_route_setup.tcl)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	rm -f $(RESULTS)/5_1_*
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
	$(call content_stamp,$(call config_part,final),$(RESULTS)/5_route.odb $(SCRIPTS)/eco_timing.tcl \
	  $(SCRIPTS)/reset_tree.tcl $(SCRIPTS)/reset_split.tcl $(SCRIPTS)/antenna_diodes.tcl $(SCRIPTS)/antenna_reference.tcl)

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

# From a clean checkout: the base and ECOs A, B and C to GDS, the sign-off
# of each revision, the project's own checks of each, the reset, coupling
# and synchronizer reports, and the hand-off views. The sign-offs run one
# after the other at eight jobs, with a log each in build/signoff, and the
# own checks and the views are built beside the first. Three side by side
# took more than the machine's 47 GB, and one was stopped for lack of
# memory. Every step runs, so that one failure hides no other. SIGNOFF_FLAGS
# passes options to every sign-off run.
SIGNOFF_CONFIGS = $(TOP) $(TOP)_eco_a $(TOP)_eco_b $(TOP)_eco_c
SIGNOFF_FLAGS =
signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(2) $(SIGNOFF_FLAGS) --out build/signoff/$(1) \
  > build/signoff/$(1).log 2>&1; echo $$? > build/signoff/$(1).status

signoff: final power-sources
	status=0; \
	$(MAKE) --no-print-directory eco-a eco-b eco-c || status=1; \
	mkdir -p build/signoff; \
	{ $(call signoff_run,$(TOP),8); } & \
	$(MAKE) --no-print-directory owncheck || status=1; \
	$(MAKE) --no-print-directory eco-a-owncheck || status=1; \
	$(MAKE) --no-print-directory eco-b-owncheck || status=1; \
	$(MAKE) --no-print-directory eco-c-owncheck || status=1; \
	$(MAKE) --no-print-directory reset-report sync-report coupling-report || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	wait; \
	$(call signoff_run,$(TOP)_eco_a,8); \
	$(call signoff_run,$(TOP)_eco_b,8); \
	$(call signoff_run,$(TOP)_eco_c,8); \
	for config in $(SIGNOFF_CONFIGS); do \
	  echo "$$config:"; grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)' build/signoff/$$config.log; \
	  test "$$(cat build/signoff/$$config.status)" = 0 || status=1; \
	done; \
	exit $$status

# The release is the same clean rebuild with the release bars, under which an
# open item fails. Its figures are compared with runs/signoff.csv, which a
# run of its own must have recorded beforehand.
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS="--release"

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

# The held leaves and the spare flops are judged on the clock tree's own
# database, which CI builds, and not on a later stage.
.PHONY: check-tree-leaves
check-tree-leaves: $(RESULTS)/4_cts.odb
	@$(MAKE) --no-print-directory check-leaves TREE_ODB=$<

# spare sinks on the clock leaves for the ECO flops, and the spare flops'
# leaves
check-leaves:
	@test -n "$(TREE_ODB)" || { echo "FAIL leaf slots: no database after the clock tree in $(RESULTS)"; exit 1; }
	@mkdir -p $(OWN_DIR)
	@echo "leaves of $(TREE_ODB)"
	@LEAF_ODB=$(TREE_ODB) $(PNR) $(SCRIPTS)/leaf_slots.tcl > $(OWN_DIR)/leaf_slots.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|NOTE|clock network)' $(OWN_DIR)/leaf_slots.log; \
	if [ $$status -ne 0 ]; then grep -q '^FAIL' $(OWN_DIR)/leaf_slots.log || tail -3 $(OWN_DIR)/leaf_slots.log; \
	  echo "FAIL leaf slots: see $(OWN_DIR)/leaf_slots.log"; exit 1; fi

# standard-cell area by class and unit, placed and final
.PHONY: area-breakdown
area-breakdown: $(PLACED_DEF)
	@mkdir -p $(OWN_DIR)
	@status=0; \
	$(PYTHON) $(SCRIPTS)/area_breakdown.py --def $(PLACED_DEF) --lef $(LAYOUT_LEFS) --netlist $(NETLIST) \
	  --label placed > $(OWN_DIR)/area_placed.txt || status=1; \
	if [ -f $(FINAL_DIR)/6_final.def ]; then \
	  $(PYTHON) $(SCRIPTS)/area_breakdown.py --def $(FINAL_DIR)/6_final.def --lef $(LAYOUT_LEFS) --netlist $(NETLIST) \
	    --label routed > $(OWN_DIR)/area_routed.txt || status=1; \
	else echo "FAIL area breakdown: no final layout in $(FINAL_DIR)"; status=1; fi; \
	head -20 $(OWN_DIR)/area_placed.txt $(OWN_DIR)/area_routed.txt; exit $$status

# reset release networks on the final layout, one corner a run
.PHONY: reset-report
reset-report: THREADS = 4
reset-report:
	@mkdir -p $(OWN_DIR)
	@failed=0; for corner in slow fast; do \
	  libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(CHECK_FAST_LIBS)"; \
	  REPORT_ODB=$(FINAL_ODB) REPORT_SPEF=$(RESULTS)/6_final.spef REPORT_SDC=$(SDC) REPORT_CLOCK_TREE=1 \
	  REPORT_CORNER=$$corner REPORT_LIBS="$$libs" REPORT_SET_RC=$(STOCK_PLATFORM)/setRC.tcl \
	  $(PNR) $(SCRIPTS)/reset_report.tcl > $(OWN_DIR)/reset_$$corner.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|reset networks|network|u_rst)' $(OWN_DIR)/reset_$$corner.log; \
	  if [ $$status -ne 0 ]; then grep -q '^FAIL' $(OWN_DIR)/reset_$$corner.log || tail -3 $(OWN_DIR)/reset_$$corner.log; \
	    echo "FAIL reset report $$corner: see $(OWN_DIR)/reset_$$corner.log"; failed=1; fi; \
	done; exit $$failed

# distance and setup slack between the stages of every synchronizer, on the
# final database of each revision
SYNC_DIR = $(BUILD)/sync
SYNC_PATTERN = u_sync_.*|u_rst_clk|u_rst_pclk
SYNC_REVISIONS = base eco_a eco_b eco_c
SYNC_ODB_base = $(FINAL_ODB)
SYNC_ODB_eco_a = build/eco_a/layout/results/ihp-sg13g2/$(TOP)/eco_a/6_final.odb
SYNC_ODB_eco_b = build/eco_b/layout/results/ihp-sg13g2/$(TOP)/eco_b/6_final.odb
SYNC_ODB_eco_c = build/eco_c/layout/results/ihp-sg13g2/$(TOP)/eco_c/6_final.odb

define sync_run
SYNC_REVISION=$(1) SYNC_ODB=$(SYNC_ODB_$(1)) SYNC_LIBS="$(SLOW_LIBS)" SYNC_SDC=$(SDC) SYNC_TECH_LEF=$(TECH_LEF) \
  SYNC_RCX_RULES=$(STOCK_PLATFORM)/rcx_patterns.rules SYNC_PATTERN='$(SYNC_PATTERN)' SYNC_SPEF=$(SYNC_DIR)/$(1).spef \
  SYNC_OUT=$(SYNC_DIR)/$(1).txt $(PNR) $(SCRIPTS)/sync_report.tcl > $(SYNC_DIR)/$(1).log 2>&1 \
  || { status=1; grep -q '^FAIL' $(SYNC_DIR)/$(1).log \
    || { tail -3 $(SYNC_DIR)/$(1).log; echo "FAIL sync $(1): stopped, see $(SYNC_DIR)/$(1).log" | tee -a $(SYNC_DIR)/$(1).txt; }; }; \
grep -E '^(PASS|FAIL)' $(SYNC_DIR)/$(1).log; \
{ cat $(SYNC_DIR)/$(1).txt; echo; } >> $(SYNC_DIR)/sync_report.txt;
endef

.PHONY: sync-report
sync-report: THREADS = 4
sync-report:
	@rm -rf $(SYNC_DIR)
	@mkdir -p $(SYNC_DIR)
	@status=0; \
	$(foreach revision,$(SYNC_REVISIONS),$(call sync_run,$(revision))) \
	echo "report in $(SYNC_DIR)/sync_report.txt"; \
	exit $$status

# coupling onto the nets ahead of set and reset pins, on the final database
# of each revision
COUPLING_DIR = $(BUILD)/coupling
PLATFORM_DONT_USE = $(shell sed -n '/^export DONT_USE_CELLS/,/^$$/p' $(STOCK_PLATFORM)/config.mk | grep -o 'sg13g2_[a-z0-9_]*')

.PHONY: coupling-report
coupling-report: THREADS = 4
coupling-report:
	@status=0; \
	$(foreach revision,$(SYNC_REVISIONS),( $(call coupling_check,$(SYNC_ODB_$(revision)),$(COUPLING_DIR)/$(revision),$(revision)) ) || status=1;) \
	exit $$status

# ECOs on the routed database
# Each ECO synthesizes its patched copy of the RTL with the synthesis script
# of the base, and a scripted stage changes its start database to match.
# The start is the routed database of the revision before, with the DEF
# and the netlist that it was built from.
BASE_RTL := $(RTL)
ECO_SCRIPTS = $(SCRIPTS)/eco_dump.tcl $(SCRIPTS)/eco_netlist.tcl $(SCRIPTS)/eco_edit.tcl $(SCRIPTS)/eco_diff.py \
  $(SCRIPTS)/eco_patch.tcl $(SCRIPTS)/global_route_setup.tcl
config_value = $(strip $(shell sed -n 's/^export $(1) *:\?= *//p' $(CONFIG)))

# The patch is found in function, with scan held off and the scan outputs,
# which the chains rewire, left out. test_mode stays free, so that a reset
# is never taken from ahead of its test bypass. The spare cells are left out
# of the comparison, so that a patch neither takes nor removes them.
ECO_DIFF_OPTIONS = --hold scan_en=0 --skip-port scan_out --exclude-prefix spare_
ECO_LAYOUT_KEY = $(ECO_DIFF_OPTIONS) $(call config_value,LAYOUT_SETUP_MARGIN) $(call config_value,LAYOUT_HOLD_MARGIN) \
  $(call config_value,LAYOUT_ECO_HOLD_MARGIN)

# $(call eco_rtl,FOLDER) is the RTL with the files of FOLDER in place of their originals
eco_rtl = $(foreach file,$(BASE_RTL),$(firstword $(wildcard $(1)/$(notdir $(file))) $(file)))

# $(call eco_start,START,ODB,DEF,NETLIST) copies the start to a folder of its own
define eco_start
rm -rf $(1)
mkdir -p $(1)
cp $(2) $(1)/6_final.odb
cp $(3) $(1)/6_final.def
cp $(4) $(1)/$(TOP).v
endef

# $(call eco_netlist,NAME,START,SYNTH,FOLDER) writes the ECO's netlist: the
# netlist that the start was built from, with the logic that the synthesis
# of the patched copy changed put in, so that all that the change does not
# reach keeps the structure of the layout. The patch is checked against the
# synthesized netlist by simulation, and the sign-off proves the result
# against the layout and the RTL.
eco_log = $(1)/logs/ihp-sg13g2/$(TOP)/$(2)

define eco_netlist
rm -rf $(4)
mkdir -p $(call eco_log,$(4),$(1))
ECO_LEFS="$(LAYOUT_LEFS)" ECO_TOP=$(TOP) ECO_NETLIST=$(3) ECO_DUMP=$(4)/synth.txt \
  $(PNR) $(SCRIPTS)/eco_netlist.tcl > $(call eco_log,$(4),$(1))/dump_synth.log 2>&1
ECO_LEFS="$(LAYOUT_LEFS)" ECO_TOP=$(TOP) ECO_NETLIST=$(2)/$(TOP).v ECO_DUMP=$(4)/start.txt \
  $(PNR) $(SCRIPTS)/eco_netlist.tcl > $(call eco_log,$(4),$(1))/dump_start.log 2>&1
$(PYTHON) $(SCRIPTS)/eco_diff.py --start $(4)/start.txt --patched $(4)/synth.txt \
  --start-netlist $(4)/start.txt --start-verilog $(2)/$(TOP).v --patched-verilog $(3) \
  --liberty $(STDCELL_SLOW) $(ECO_DIFF_OPTIONS) --tag $(1) --out $(4)/patch.tcl --report $(4)/patch.txt
ECO_LEFS="$(LAYOUT_LEFS)" ECO_TOP=$(TOP) ECO_NETLIST=$(2)/$(TOP).v ECO_PATCH=$(4)/patch.tcl \
  ECO_VERILOG=$(4)/$(TOP).v ECO_DUMP=$(4)/$(TOP).txt \
  $(PNR) $(SCRIPTS)/eco_netlist.tcl > $(call eco_log,$(4),$(1))/write_netlist.log 2>&1
cp $(3) $(4)/synth.v
endef

# $(call eco_layout,NAME,START,NETLIST,WORK,FINAL[,HELD]): the patch between
# the start database and the synthesized netlist, the stage on the database,
# then the GDS streamed beside the DEF by the stock flow's merge, and a
# picture. NETLIST is the folder of eco_netlist, with its dumps. HELD names
# the start registers whose clock leaves the new registers may join.
define eco_layout
rm -rf $(4) $(5)
mkdir -p $(4) $(call eco_log,$(4),$(1)) $(5)
ECO_NETLIST=$(2)/6_final.odb ECO_DUMP=$(4)/start.txt $(PNR) $(SCRIPTS)/eco_netlist.tcl \
  > $(call eco_log,$(4),$(1))/dump_start.log 2>&1
$(PYTHON) $(SCRIPTS)/eco_diff.py --start $(4)/start.txt --patched $(3)/synth.txt \
  --start-netlist $(3)/start.txt --start-verilog $(2)/$(TOP).v --patched-verilog $(3)/synth.v \
  --liberty $(STDCELL_SLOW) $(ECO_DIFF_OPTIONS) --tag $(1) --out $(4)/patch.tcl --report $(4)/patch.txt
ECO_START=$(2)/6_final.odb ECO_PATCH=$(4)/patch.tcl ECO_RESULTS=$(4)/results/ihp-sg13g2/$(TOP)/$(1) \
  ECO_REPORTS=$(4)/reports/ihp-sg13g2/$(TOP)/$(1) ECO_SLOW_LIBS="$(SLOW_LIBS)" ECO_FAST_LIBS="$(CHECK_FAST_LIBS)" \
  ECO_SDC=$(SDC) ECO_SET_RC=$(STOCK_PLATFORM)/setRC.tcl ECO_TECH_LEF=$(TECH_LEF) \
  ECO_RCX_RULES=$(STOCK_PLATFORM)/rcx_patterns.rules ECO_HOLD_MARGIN=$(call config_value,LAYOUT_ECO_HOLD_MARGIN) \
  LAYOUT_SETUP_MARGIN=$(call config_value,LAYOUT_SETUP_MARGIN) LAYOUT_HOLD_MARGIN=$(call config_value,LAYOUT_HOLD_MARGIN) \
  $(if $(6),ECO_HELD_REGISTERS='$(6)') $(PNR) $(SCRIPTS)/eco_patch.tcl > $(call eco_log,$(4),$(1))/6_eco.log 2>&1 \
  || { tail -20 $(call eco_log,$(4),$(1))/6_eco.log; exit 1; }
grep -E 'FLW-09(5[6-9]|6[0-7])|^(start|patched|repaired|final) ' $(call eco_log,$(4),$(1))/6_eco.log
$(STOCK_FLOW) DESIGN_CONFIG=$(abspath $(CONFIG)) WORK_HOME=$(abspath $(4)) FLOW_VARIANT=$(1) do-gds \
  > $(call eco_log,$(4),$(1))/6_gds.log 2>&1
cp $(4)/results/ihp-sg13g2/$(TOP)/$(1)/6_final.def $(4)/results/ihp-sg13g2/$(TOP)/$(1)/6_final.gds $(5)/
PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$(5)/6_final.def PICTURE_PNG=$(5)/$(TOP).png \
  $(PICTURE) $(SCRIPTS)/picture.tcl > $(5)/picture.log 2>&1
endef

# ECO A: arbitration
ECO_A = build/eco_a
ECO_A_SRC = $(ECO_A)/src
ECO_A_SRC_TARGET = eco-a-src
ECO_A_RTL = $(call eco_rtl,$(ECO_A_SRC)/rtl)
ECO_A_NETLIST = $(ECO_A)/synth/$(TOP).v
ECO_A_PATCHED = $(ECO_A)/netlist/$(TOP).v
ECO_A_START = $(ECO_A)/start
ECO_A_FINAL = $(ECO_A)/final
ECO_A_OUTPUTS = $(ECO_A_FINAL)/6_final.def $(ECO_A_FINAL)/6_final.gds

# patched copy of rtl/ and tb/, with the design description of the copy
# The bench takes at most twelve runs, so windows, which drives
# the capture at the same full rate as workload and alloc, and narrow_stream
# give way to the ECO's runs and stay in the sign-off as an extra bench.
ECO_A_PATCH = eco/eco_a/eco_a.patch

.PHONY: eco-a-src eco-a-function
eco-a-src: $(ECO_A_SRC)/design.json

$(ECO_A)/stamps/src: FORCE
	$(call content_stamp,,$(BASE_RTL) $(wildcard tb/*) design.json $(ECO_A_PATCH) eco/patched_design.py)

$(ECO_A_SRC)/design.json: $(ECO_A)/stamps/src
	rm -rf $(ECO_A_SRC)
	mkdir -p $(ECO_A_SRC)
	cp -r rtl tb $(ECO_A_SRC)/
	patch -d $(ECO_A_SRC) -p1 -s --no-backup-if-mismatch < $(ECO_A_PATCH)
	$(PYTHON) eco/patched_design.py --source $(ECO_A_SRC) --out $@ \
	  --run +test=bursts --run +test=late_b --drop +test=windows --drop +test=narrow_stream

# bench, coverage and mutants on the patched copy, with the lock
eco-a-function: eco-a-src
	$(SIGNOFF) run signoff/$(TOP)_eco_a.toml --only lock,design,bench,coverage,mutants -j 4 --out $(ECO_A)/function

.PHONY: eco-a-synth eco-a eco-a-signoff eco-a-owncheck
eco-a-synth: $(ECO_A_NETLIST)
eco-a: $(ECO_A_OUTPUTS)

$(ECO_A)/stamps/synth: $(ECO_A_SRC_TARGET) FORCE
	$(call content_stamp,$(WORD_WIDTH) $(ECO_A_RTL) $(SLOW_LIBS) $(TECH_LEF),$(ECO_A_RTL) $(SDC) tools/synth.tcl)

$(ECO_A_NETLIST): RTL = $(ECO_A_RTL)
$(ECO_A_NETLIST): $(ECO_A)/stamps/synth
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call synthesize,$(@D),$(WORD_WIDTH))
	grep -E '^(cells|registers|area)' $(@D)/results.txt

$(ECO_A)/stamps/start: $(FINAL) FORCE
	$(call content_stamp,,$(RESULTS)/6_final.odb $(FINAL_DIR)/6_final.def $(RESULTS)/1_2_yosys.v)

$(ECO_A_START)/6_final.odb: $(ECO_A)/stamps/start
	$(call eco_start,$(ECO_A_START),$(RESULTS)/6_final.odb,$(FINAL_DIR)/6_final.def,$(RESULTS)/1_2_yosys.v)

$(ECO_A)/stamps/netlist: $(ECO_A_START)/6_final.odb $(ECO_A_NETLIST) FORCE
	$(call content_stamp,$(ECO_DIFF_OPTIONS),$(ECO_A_START)/$(TOP).v $(ECO_A_NETLIST) $(ECO_SCRIPTS))

$(ECO_A_PATCHED): $(ECO_A)/stamps/netlist
	$(call eco_netlist,eco_a,$(ECO_A_START),$(ECO_A_NETLIST),$(@D))

$(ECO_A)/stamps/layout: $(ECO_A_START)/6_final.odb $(ECO_A_PATCHED) FORCE
	$(call content_stamp,$(ECO_LAYOUT_KEY),\
	  $(ECO_A_START)/6_final.odb $(ECO_A_PATCHED) $(SDC) $(ECO_SCRIPTS))

$(ECO_A_OUTPUTS) &: $(ECO_A)/stamps/layout
	$(call eco_layout,eco_a,$(ECO_A_START),$(ECO_A)/netlist,$(ECO_A)/layout,$(ECO_A_FINAL))

# sign-off of the patched layout, and the own checks of what it must keep
# and of its scan chains; both run, so that one failure hides no other
eco-a-signoff: $(ECO_A_OUTPUTS)
	$(SIGNOFF) run signoff/$(TOP)_eco_a.toml --out build/signoff/$(TOP)_eco_a

eco-a-owncheck: $(ECO_A_OUTPUTS)
	status=0; \
	$(PYTHON) $(SCRIPTS)/eco_frozen.py --start $(ECO_A_START)/6_final.def --final $(ECO_A_FINAL)/6_final.def \
	  --lef $(LAYOUT_LEFS) || status=1; \
	$(MAKE) --no-print-directory check-scan OWN_DIR=$(ECO_A)/owncheck \
	  LATEST_ODB=$(ECO_A)/layout/results/ihp-sg13g2/$(TOP)/eco_a/6_final.odb || status=1; \
	exit $$status

# ECO B: overflow flags, on the routed database of ECO A
ECO_B = build/eco_b
ECO_B_SRC = $(ECO_B)/src
ECO_B_SRC_TARGET = eco-b-src
ECO_B_RTL = $(call eco_rtl,$(ECO_B_SRC)/rtl)
ECO_B_NETLIST = $(ECO_B)/synth/$(TOP).v
ECO_B_PATCHED = $(ECO_B)/netlist/$(TOP).v
ECO_B_START = $(ECO_B)/start
ECO_B_FINAL = $(ECO_B)/final
ECO_B_OUTPUTS = $(ECO_B_FINAL)/6_final.def $(ECO_B_FINAL)/6_final.gds

# The hold stages join the saturation leaves of their FFT path, and the
# synchronizers and flags the STATUS leaves, as the clock tree holds them.
ECO_B_HELD = ^u_fft_[ab]\..*sat ^u_regs\.u_sync_(engine_on|clk_alive|synced|tw_ack)\. ^u_regs\.tw_req \
  ^u_regs\.apb_prdata\[[0-5]\]

# patched copy of rtl/ and tb/ with both patches, and its design description
# The overflow run takes the place of alloc, whose case backpressure and both
# reset runs drive as well, and alloc joins the extra bench.
ECO_B_PATCH = eco/eco_b/eco_b.patch

.PHONY: eco-b-src eco-b-function
eco-b-src: $(ECO_B_SRC)/design.json

$(ECO_B)/stamps/src: FORCE
	$(call content_stamp,,$(BASE_RTL) $(wildcard tb/*) design.json $(ECO_A_PATCH) $(ECO_B_PATCH) eco/patched_design.py)

$(ECO_B_SRC)/design.json: $(ECO_B)/stamps/src
	rm -rf $(ECO_B_SRC)
	mkdir -p $(ECO_B_SRC)
	cp -r rtl tb $(ECO_B_SRC)/
	patch -d $(ECO_B_SRC) -p1 -s --no-backup-if-mismatch < $(ECO_A_PATCH)
	patch -d $(ECO_B_SRC) -p1 -s --no-backup-if-mismatch < $(ECO_B_PATCH)
	$(PYTHON) eco/patched_design.py --source $(ECO_B_SRC) --out $@ \
	  --run +test=bursts --run +test=late_b --run +test=overflow \
	  --drop +test=windows --drop +test=alloc --drop +test=narrow_stream

# bench, coverage and mutants on the patched copy, with the lock
eco-b-function: eco-b-src
	$(SIGNOFF) run signoff/$(TOP)_eco_b.toml --only lock,design,bench,coverage,mutants -j 4 --out $(ECO_B)/function

.PHONY: eco-b-synth eco-b eco-b-signoff eco-b-owncheck
eco-b-synth: $(ECO_B_NETLIST)
eco-b: $(ECO_B_OUTPUTS)

$(ECO_B)/stamps/synth: $(ECO_B_SRC_TARGET) FORCE
	$(call content_stamp,$(WORD_WIDTH) $(ECO_B_RTL) $(SLOW_LIBS) $(TECH_LEF),$(ECO_B_RTL) $(SDC) tools/synth.tcl)

$(ECO_B_NETLIST): RTL = $(ECO_B_RTL)
$(ECO_B_NETLIST): $(ECO_B)/stamps/synth
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call synthesize,$(@D),$(WORD_WIDTH))
	grep -E '^(cells|registers|area)' $(@D)/results.txt

$(ECO_B)/stamps/start: $(ECO_A_OUTPUTS) FORCE
	$(call content_stamp,,$(ECO_A)/layout/results/ihp-sg13g2/$(TOP)/eco_a/6_final.odb $(ECO_A_FINAL)/6_final.def \
	  $(ECO_A_PATCHED))

$(ECO_B_START)/6_final.odb: $(ECO_B)/stamps/start
	$(call eco_start,$(ECO_B_START),$(ECO_A)/layout/results/ihp-sg13g2/$(TOP)/eco_a/6_final.odb,\
	  $(ECO_A_FINAL)/6_final.def,$(ECO_A_PATCHED))

$(ECO_B)/stamps/netlist: $(ECO_B_START)/6_final.odb $(ECO_B_NETLIST) FORCE
	$(call content_stamp,$(ECO_DIFF_OPTIONS),$(ECO_B_START)/$(TOP).v $(ECO_B_NETLIST) $(ECO_SCRIPTS))

$(ECO_B_PATCHED): $(ECO_B)/stamps/netlist
	$(call eco_netlist,eco_b,$(ECO_B_START),$(ECO_B_NETLIST),$(@D))

$(ECO_B)/stamps/layout: $(ECO_B_START)/6_final.odb $(ECO_B_PATCHED) FORCE
	$(call content_stamp,$(ECO_LAYOUT_KEY) $(ECO_B_HELD),$(ECO_B_START)/6_final.odb $(ECO_B_PATCHED) $(SDC) $(ECO_SCRIPTS))

$(ECO_B_OUTPUTS) &: $(ECO_B)/stamps/layout
	$(call eco_layout,eco_b,$(ECO_B_START),$(ECO_B)/netlist,$(ECO_B)/layout,$(ECO_B_FINAL),$(ECO_B_HELD))

eco-b-signoff: $(ECO_B_OUTPUTS)
	$(SIGNOFF) run signoff/$(TOP)_eco_b.toml --out build/signoff/$(TOP)_eco_b

eco-b-owncheck: $(ECO_B_OUTPUTS)
	status=0; \
	$(PYTHON) $(SCRIPTS)/eco_frozen.py --start $(ECO_B_START)/6_final.def --final $(ECO_B_FINAL)/6_final.def \
	  --lef $(LAYOUT_LEFS) || status=1; \
	$(MAKE) --no-print-directory check-scan OWN_DIR=$(ECO_B)/owncheck \
	  LATEST_ODB=$(ECO_B)/layout/results/ihp-sg13g2/$(TOP)/eco_b/6_final.odb || status=1; \
	exit $$status

# ECO C: the writer-first threshold, metal-only on the routed database of ECO B
ECO_C = build/eco_c
ECO_C_SRC = $(ECO_C)/src

# patched copy of rtl/ and tb/ with all three patches, and its design description
# The near_full run takes the place of lte, since bursts drives the capture at
# twice its rate, and lte joins the extra bench.
ECO_C_PATCH = eco/eco_c/eco_c.patch

.PHONY: eco-c-src eco-c-function
eco-c-src: $(ECO_C_SRC)/design.json

$(ECO_C)/stamps/src: FORCE
	$(call content_stamp,,$(BASE_RTL) $(wildcard tb/*) design.json $(ECO_A_PATCH) $(ECO_B_PATCH) $(ECO_C_PATCH) \
	  eco/patched_design.py)

$(ECO_C_SRC)/design.json: $(ECO_C)/stamps/src
	rm -rf $(ECO_C_SRC)
	mkdir -p $(ECO_C_SRC)
	cp -r rtl tb $(ECO_C_SRC)/
	patch -d $(ECO_C_SRC) -p1 -s --no-backup-if-mismatch < $(ECO_A_PATCH)
	patch -d $(ECO_C_SRC) -p1 -s --no-backup-if-mismatch < $(ECO_B_PATCH)
	patch -d $(ECO_C_SRC) -p1 -s --no-backup-if-mismatch < $(ECO_C_PATCH)
	$(PYTHON) eco/patched_design.py --source $(ECO_C_SRC) --out $@ \
	  --run +test=bursts --run +test=late_b --run +test=overflow --run +test=near_full \
	  --drop +test=windows --drop +test=alloc --drop +test=lte --drop +test=narrow_stream

# bench, coverage and mutants on the patched copy, with the lock
eco-c-function: eco-c-src
	$(SIGNOFF) run signoff/$(TOP)_eco_c.toml --only lock,design,bench,coverage,mutants -j 4 --out $(ECO_C)/function

# The metal-only layout stage takes spare cells of the routed database of
# ECO B. The change is a script on that database, the changed nets are
# routed with all other wiring held, and only their wiring is spliced into
# ECO B's DEF.
ECO_C_RTL = $(call eco_rtl,$(ECO_C_SRC)/rtl)
ECO_C_NETLIST = $(ECO_C)/synth/$(TOP).v
ECO_C_START = $(ECO_C)/start
ECO_C_FINAL = $(ECO_C)/final
ECO_C_OUTPUTS = $(ECO_C_FINAL)/6_final.def $(ECO_C_FINAL)/6_final.gds
ECO_C_CHANGE = eco/eco_c/eco_c_spares.tcl
ECO_C_WORK = $(ECO_C)/layout
ECO_C_RESULTS = $(ECO_C_WORK)/results/ihp-sg13g2/$(TOP)/eco_c
ECO_C_REPORTS = $(ECO_C_WORK)/reports/ihp-sg13g2/$(TOP)/eco_c
ECO_C_LOGS = $(call eco_log,$(ECO_C_WORK),eco_c)
ECO_C_SCRIPTS = $(SCRIPTS)/eco_metal.tcl $(SCRIPTS)/eco_metal_final.tcl $(SCRIPTS)/eco_splice.py \
  $(SCRIPTS)/global_route_setup.tcl $(SCRIPTS)/reset_tree.tcl $(SCRIPTS)/antenna_diodes.tcl $(SCRIPTS)/antenna_reference.tcl

.PHONY: eco-c-synth eco-c eco-c-signoff eco-c-owncheck
eco-c-synth: $(ECO_C_NETLIST)
eco-c: $(ECO_C_OUTPUTS) $(ECO_C_NETLIST)

# the patched RTL, synthesized, is the reference of the equivalence check
$(ECO_C)/stamps/synth: eco-c-src FORCE
	$(call content_stamp,$(WORD_WIDTH) $(ECO_C_RTL) $(SLOW_LIBS) $(TECH_LEF),$(ECO_C_RTL) $(SDC) tools/synth.tcl)

$(ECO_C_NETLIST): RTL = $(ECO_C_RTL)
$(ECO_C_NETLIST): $(ECO_C)/stamps/synth
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call synthesize,$(@D),$(WORD_WIDTH))
	grep -E '^(cells|registers|area)' $(@D)/results.txt

$(ECO_C)/stamps/start: $(ECO_B_OUTPUTS) FORCE
	$(call content_stamp,,$(ECO_B)/layout/results/ihp-sg13g2/$(TOP)/eco_b/6_final.odb $(ECO_B_FINAL)/6_final.def \
	  $(ECO_B_PATCHED))

$(ECO_C_START)/6_final.odb: $(ECO_C)/stamps/start
	$(call eco_start,$(ECO_C_START),$(ECO_B)/layout/results/ihp-sg13g2/$(TOP)/eco_b/6_final.odb,\
	  $(ECO_B_FINAL)/6_final.def,$(ECO_B_PATCHED))

$(ECO_C)/stamps/layout: $(ECO_C_START)/6_final.odb FORCE
	$(call content_stamp,,$(ECO_C_START)/6_final.odb $(ECO_C_START)/6_final.def $(ECO_C_CHANGE) $(SDC) $(ECO_C_SCRIPTS))

$(ECO_C_OUTPUTS) &: $(ECO_C)/stamps/layout
	rm -rf $(ECO_C_WORK) $(ECO_C_FINAL)
	mkdir -p $(ECO_C_LOGS) $(ECO_C_RESULTS) $(ECO_C_REPORTS) $(ECO_C_FINAL)
	ECO_START=$(ECO_C_START)/6_final.odb ECO_CHANGE=$(ECO_C_CHANGE) ECO_RESULTS=$(ECO_C_RESULTS) ECO_LEFS="$(LAYOUT_LEFS)" \
	  LAYOUT_SETUP_MARGIN=$(call config_value,LAYOUT_SETUP_MARGIN) LAYOUT_HOLD_MARGIN=$(call config_value,LAYOUT_HOLD_MARGIN) \
	  ECO_REPORTS=$(ECO_C_REPORTS) ECO_SLOW_LIBS="$(SLOW_LIBS)" ECO_FAST_LIBS="$(CHECK_FAST_LIBS)" ECO_SDC=$(SDC) \
	  ECO_SET_RC=$(STOCK_PLATFORM)/setRC.tcl $(PNR) $(SCRIPTS)/eco_metal.tcl > $(ECO_C_LOGS)/6_eco.log 2>&1 \
	  || { tail -20 $(ECO_C_LOGS)/6_eco.log; exit 1; }
	grep -E '^(spare taken|change|antenna):|FLW-099[56]' $(ECO_C_LOGS)/6_eco.log
	$(PYTHON) $(SCRIPTS)/eco_splice.py --start $(ECO_C_START)/6_final.def --routed $(ECO_C_RESULTS)/routed.def \
	  --nets $(ECO_C_REPORTS)/eco_nets.txt --lef $(TECH_LEF) --out $(ECO_C_RESULTS)/6_final.def \
	  > $(ECO_C_REPORTS)/splice.txt \
	  || { cat $(ECO_C_REPORTS)/splice.txt; exit 1; }
	cat $(ECO_C_REPORTS)/splice.txt
	ECO_LEFS="$(LAYOUT_LEFS)" ECO_RESULTS=$(ECO_C_RESULTS) ECO_REPORTS=$(ECO_C_REPORTS) ECO_SLOW_LIBS="$(SLOW_LIBS)" \
	  ECO_FAST_LIBS="$(CHECK_FAST_LIBS)" ECO_SDC=$(SDC) ECO_SET_RC=$(STOCK_PLATFORM)/setRC.tcl ECO_TECH_LEF=$(TECH_LEF) \
	  ECO_RCX_RULES=$(STOCK_PLATFORM)/rcx_patterns.rules ECO_SPARES_TAKEN="$$(cat $(ECO_C_REPORTS)/eco_spares.txt)" \
	  $(PNR) $(SCRIPTS)/eco_metal_final.tcl > $(ECO_C_LOGS)/6_final.log 2>&1 \
	  || { tail -20 $(ECO_C_LOGS)/6_final.log; exit 1; }
	grep -E '^(final|changed path|FAIL)' $(ECO_C_LOGS)/6_final.log
	$(STOCK_FLOW) DESIGN_CONFIG=$(abspath $(CONFIG)) WORK_HOME=$(abspath $(ECO_C_WORK)) FLOW_VARIANT=eco_c do-gds \
	  > $(ECO_C_LOGS)/6_gds.log 2>&1
	cp $(ECO_C_RESULTS)/6_final.def $(ECO_C_RESULTS)/6_final.gds $(ECO_C_FINAL)/
	PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$(ECO_C_FINAL)/6_final.def PICTURE_PNG=$(ECO_C_FINAL)/$(TOP).png \
	  $(PICTURE) $(SCRIPTS)/picture.tcl > $(ECO_C_FINAL)/picture.log 2>&1

eco-c-signoff: $(ECO_C_OUTPUTS)
	$(SIGNOFF) run signoff/$(TOP)_eco_c.toml --out build/signoff/$(TOP)_eco_c

eco-c-owncheck: $(ECO_C_OUTPUTS)
	status=0; \
	$(PYTHON) $(SCRIPTS)/eco_frozen.py --start $(ECO_C_START)/6_final.def --final $(ECO_C_FINAL)/6_final.def \
	  --lef $(LAYOUT_LEFS) || status=1; \
	$(MAKE) --no-print-directory check-scan OWN_DIR=$(ECO_C)/owncheck LATEST_ODB=$(ECO_C_RESULTS)/6_final.odb || status=1; \
	exit $$status

# hand-off views of each revision
# Every view is written from the DEF and GDS that the revision's sign-off
# reads. Those come from their own targets (final and the ECOs' targets),
# which a hand-off target does not start: it stops if they are not there.
HANDOFF_DIR = build/handoff
HANDOFF_LAYOUT_base = $(FINAL_DIR)
HANDOFF_LAYOUT_eco-a = build/eco_a/final
HANDOFF_LAYOUT_eco-b = build/eco_b/final
HANDOFF_LAYOUT_eco-c = build/eco_c/final
HANDOFF_SCRIPTS = $(SCRIPTS)/handoff_views.tcl $(SCRIPTS)/handoff_abstract.py $(SCRIPTS)/handoff_sdc.tcl \
  $(SCRIPTS)/handoff_liberty.tcl $(SCRIPTS)/check_models.tcl $(SCRIPTS)/check_handoff.tcl $(SCRIPTS)/check_handoff.py
HANDOFF_LIBS_TYP = $(STOCK_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach name,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(name)_typ_1p20V_25C.lib)
HANDOFF_LIBS = HANDOFF_LIBS_SLOW="$(SLOW_LIBS)" HANDOFF_LIBS_TYP="$(HANDOFF_LIBS_TYP)" HANDOFF_LIBS_FAST="$(CHECK_FAST_LIBS)"

# The process monitor's keep-out, lower-left and upper-right corners in um,
# where the floorplan puts it (57% and 20% of the die, 160 um square).
MONITOR_KEEPOUT = 1687.2 396.0 1847.2 556.0

HANDOFF_ENV = HANDOFF_LEFS="$(LAYOUT_LEFS)" HANDOFF_DEF=$(HANDOFF_LAYOUT_$*)/6_final.def HANDOFF_OUT=$(@D) \
  HANDOFF_REVISION=$* $(HANDOFF_LIBS)
TIMER = sta -no_init -no_splash -threads $(THREADS) -exit

# $(call handoff_run,COMMAND,LOG) stops with the end of the log
define handoff_run
echo "handoff $*: $(basename $(notdir $(2)))"; \
$(1) > $(2) 2>&1 || { tail -5 $(2); echo "FAIL handoff $*: see $(2)"; exit 1; }
endef

# $(call handoff_check,CORNER,SDC,NAME[,MODE]) reads the netlist, the
# corner's parasitics and the constraints in a fresh session. With MODE the
# SDC is the project's own, read as the sign-off reads it.
define handoff_check
$(call handoff_run,$(HANDOFF_LIBS) CHECK_CORNER=$(1) CHECK_NETLIST=$(@D)/$(TOP).v CHECK_TOP=$(TOP) \
  CHECK_SPEF=$(@D)/$(TOP)_$(1).spef CHECK_SDC=$(2) CHECK_OUT=$(@D)/logs/$(3) $(if $(4),CHECK_SIGNOFF_MODE=$(4)) \
  $(TIMER) $(SCRIPTS)/check_handoff.tcl,$(@D)/logs/$(3).log); \
grep -E '^(PASS|FAIL)' $(@D)/logs/$(3).log
endef

.PHONY: handoff handoff-base handoff-eco-a handoff-eco-b handoff-eco-c
handoff:
	$(MAKE) --no-print-directory --keep-going handoff-base handoff-eco-a handoff-eco-b handoff-eco-c

handoff-base handoff-eco-a handoff-eco-b handoff-eco-c: handoff-%: $(HANDOFF_DIR)/%/views.txt

.PRECIOUS: $(HANDOFF_DIR)/stamps/%
$(HANDOFF_DIR)/stamps/%: FORCE
	@test -n "$(HANDOFF_LAYOUT_$*)" || { echo "FAIL handoff: no revision $*"; exit 1; }
	@for file in $(HANDOFF_LAYOUT_$*)/6_final.def $(HANDOFF_LAYOUT_$*)/6_final.gds; do \
	  test -s $$file || { echo "FAIL handoff $*: no layout $$file"; exit 1; }; done
	$(call content_stamp,$* $(MONITOR_KEEPOUT) $(LAYOUT_LEFS) $(HANDOFF_LIBS),$(HANDOFF_LAYOUT_$*)/6_final.def \
	  $(HANDOFF_LAYOUT_$*)/6_final.gds $(SDC) $(SHIFT_SDC) $(STOCK_PLATFORM)/rcx_patterns.rules $(HANDOFF_SCRIPTS))

# Each timing view is written in a session of its own corner, since with
# several corners loaded the fast view takes the slow clock-to-output.
$(HANDOFF_DIR)/%/views.txt: THREADS = 4
$(HANDOFF_DIR)/%/views.txt: $(HANDOFF_DIR)/stamps/%
	rm -rf $(@D)
	mkdir -p $(@D)/logs
	cp $(HANDOFF_LAYOUT_$*)/6_final.gds $(@D)/$(TOP).gds
	@$(call handoff_run,$(HANDOFF_ENV) HANDOFF_RCX_RULES=$(STOCK_PLATFORM)/rcx_patterns.rules \
	  $(PNR) $(SCRIPTS)/handoff_views.tcl,$(@D)/logs/views.log)
	$(PYTHON) $(SCRIPTS)/handoff_abstract.py --lef $(@D)/logs/$(TOP)_blocked.lef --gds $(@D)/$(TOP).gds \
	  --map $(STOCK_PLATFORM)/sg13g2.map --keepout $(MONITOR_KEEPOUT) --out $(@D)/$(TOP).lef
	@$(call handoff_run,$(HANDOFF_ENV) HANDOFF_MODE=func HANDOFF_SDC=$(SDC) HANDOFF_FILE=$(TOP).sdc \
	  $(PNR) $(SCRIPTS)/handoff_sdc.tcl,$(@D)/logs/sdc_func.log)
	@$(call handoff_run,$(HANDOFF_ENV) HANDOFF_MODE=shift HANDOFF_SDC=$(SHIFT_SDC) HANDOFF_FILE=$(TOP)_shift.sdc \
	  $(PNR) $(SCRIPTS)/handoff_sdc.tcl,$(@D)/logs/sdc_shift.log)
	@for corner in slow typ fast; do \
	  $(call handoff_run,$(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_SDC=$(TOP).sdc \
	    HANDOFF_CONDITIONS="slow 1p08V_125C typ 1p20V_25C fast 1p32V_m40C" \
	    $(PNR) $(SCRIPTS)/handoff_liberty.tcl,$(@D)/logs/liberty_$$corner.log); \
	done
	@$(call handoff_run,CHECK_TOP=$(TOP) CHECK_OUT=$(@D)/logs \
	  CHECK_MODELS="$(@D)/$(TOP)_slow.lib $(@D)/$(TOP)_typ.lib $(@D)/$(TOP)_fast.lib" \
	  $(TIMER) $(SCRIPTS)/check_models.tcl,$(@D)/logs/check_models.log); \
	grep -E '^(PASS|FAIL)' $(@D)/logs/check_models.log
	@$(call handoff_check,slow,$(@D)/$(TOP).sdc,check_func_slow)
	@$(call handoff_check,typ,$(@D)/$(TOP).sdc,check_func_typ)
	@$(call handoff_check,fast,$(@D)/$(TOP).sdc,check_func_fast)
	@$(call handoff_check,slow,$(SDC),check_func_signoff,func)
	@$(call handoff_check,slow,$(@D)/$(TOP)_shift.sdc,check_shift_slow)
	@$(call handoff_check,slow,$(SHIFT_SDC),check_shift_signoff,shift)
	@$(PYTHON) $(SCRIPTS)/check_handoff.py --dir $(@D) --top $(TOP) --revision $* --keepout $(MONITOR_KEEPOUT) \
	  --sources $(HANDOFF_LAYOUT_$*)/6_final.def $(HANDOFF_LAYOUT_$*)/6_final.gds --manifest $@ > $(@D)/check.txt; \
	status=$$?; cat $(@D)/check.txt; exit $$status
