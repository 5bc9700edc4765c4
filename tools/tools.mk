# synthesis: $(call synthesize,FOLDER,WORD_WIDTH)
define synthesize
SDC_STAGE=synthesis SYNTH_OUT=$(1) WORD_WIDTH=$(2) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(SDC) \
SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" SYNTH_RTL="$(RTL)" \
gatesyn tools/synth.tcl > $(1)/synth.log 2>&1
endef

# place and route, in the stock flow and in scripts of its own
PNR_EXE := $(shell command -v laypnr)
STOCK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE)
PNR = laypnr -no_init -threads $(THREADS) -exit

comma = ,
space = $(empty) $(empty)

# equivalence: $(call equivalence_reference,FILE) writes the RTL as reference,
# without the scan outputs that the stitch rewires
define equivalence_reference
gatesyn ref --top $(TOP) -G WORD_WIDTH=$(WORD_WIDTH) --lib $(STDCELL_SLOW) \
$(foreach lib,$(SRAM_SLOW),--lib $(lib)) --remove-port scan_out -o $(1) $(RTL)
endef

# $(call equivalence_check,FOLDER) proves FOLDER/in/netlist.v against
# FOLDER/in/reference.v. The checker refuses links in its paths and inputs in
# its own folder.
define equivalence_check
sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(STDCELL_SLOW) $(SRAM_SLOW),'$(lib)'))|" \
-e 's|@TOP@|$(TOP)|' -e 's|@THREADS@|$(THREADS)|' \
tools/equivalence.yaml > $(1)/job.yaml
cd $(1) && eqcheck --config job.yaml > check.log 2>&1
endef

# open tools
SIGNOFF = signoff
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
PYTHON = python3

# simulation: $(call simulate,FILE_LIST,TOP,LOG,PLUSARGS) runs in four states
# from an unknown start, with the cells' timing paths off
define simulate
poppy sim -f $(1) --top $(2) --seed 1 --threads 2 +define+FUNCTIONAL -nospecify $(4) > $(3) 2>&1
endef

# $(call coupling_check,ODB,FOLDER,LABEL) runs the coupling probe on a final
# database. The router's repair names each net ahead of a set or reset pin
# that neighbours could flip in warning RSZ-9971. The check fails on that
# warning, and also where the repair changed no cell, since it then made no
# estimate.
define coupling_check
mkdir -p $(2); \
PROBE_ODB=$(1) PROBE_OUT=$(2) PROBE_SDC=$(SDC) PROBE_SLOW_LIBS="$(SLOW_LIBS)" PROBE_FAST_LIBS="$(CHECK_FAST_LIBS)" \
  PROBE_SET_RC=$(STOCK_PLATFORM)/setRC.tcl PROBE_TECH_LEF=$(TECH_LEF) PROBE_RCX_RULES=$(STOCK_PLATFORM)/rcx_patterns.rules \
  PROBE_DONT_USE="$(PLATFORM_DONT_USE)" LAYOUT_SETUP_MARGIN=$(call config_value,LAYOUT_SETUP_MARGIN) \
  LAYOUT_HOLD_MARGIN=$(call config_value,LAYOUT_HOLD_MARGIN) \
  $(PNR) $(SCRIPTS)/coupling_probe.tcl > $(2)/probe.log 2>&1; status=$$?; \
grep '^probe:' $(2)/probe.log; \
if [ $$status -ne 0 ]; then tail -3 $(2)/probe.log; echo "FAIL coupling $(3): the probe stopped"; exit 1; fi; \
if ! grep -Eq '^probe: [1-9][0-9]* cells added or resized' $(2)/probe.log; then \
  echo "FAIL coupling $(3): the repair changed no cell, so no estimate was made"; exit 1; fi; \
if grep -q 'RSZ-9971' $(2)/probe.log; then grep 'RSZ-9971' $(2)/probe.log | cut -c1-200; \
  echo "FAIL coupling $(3): neighbours could flip a net ahead of a set or reset pin"; exit 1; fi; \
echo "PASS coupling $(3): no net ahead of a set or reset pin named"
endef
