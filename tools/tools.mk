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
