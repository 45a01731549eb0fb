# =============================================================================
# tools.mk : commands of the synthesis, layout, simulation and equivalence tools
# =============================================================================

KIT            := $(FLOW_HOME)/platforms/asap7
KIT_CELL_MODEL := $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# -----------------------------------------------------------------------------
# Simulation (Poppy, four-state)
# -----------------------------------------------------------------------------
# $(call simulate,FILE_LIST,TOP,PLUSARGS,LOG)
define simulate
poppy sim -f $(1) -v $(KIT_CELL_MODEL) --top $(2) --seed $(SEED) \
  --timescale 1ns/1ps --threads 1 --cache $(BUILD)/sim/cache $(3) > $(4) 2>&1
endef

# -----------------------------------------------------------------------------
# Synthesis (gatesyn)
# -----------------------------------------------------------------------------
# $(call synthesize,OUT_DIR,SDC,RTL_FILES,UNITS)
define synthesize
JRX_ROOT=$(CURDIR) JRX_SYNTH=$(1) JRX_SDC=$(2) JRX_THREADS=$(THREADS) JRX_LIBS="$(SYNTH_LIBS)" \
TRIGGER_STAGES=$(TRIGGER_STAGES) JRX_UNITS=$(4) \
  gatesyn --run-record $(1)/run.json tools/synth.tcl $(3) > $(1)/synth.log 2>&1
endef

# A constraint that names nothing ends the run unchecked, like an error
# $(call synthesis_faults,OUT_DIR)
define synthesis_faults
grep -E '^ERROR|\[(SDC|GUESS)-' $(1)/synth.log | head -n 20; tail -n 3 $(1)/synth.log; \
echo "synthesis: failed, log $(1)/synth.log"
endef

# $(call count_cells,NETLIST,OUT)
define count_cells
gatesyn counts $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --top astragal_jrx -o $(2) $(1) 2> $(2).log
endef

# -----------------------------------------------------------------------------
# Layout (laypnr)
# -----------------------------------------------------------------------------
# $(call layout,SCRIPT,LOG)
define layout
JRX_ROOT=$(CURDIR) JRX_BUILD=$(CURDIR)/$(FLOW) JRX_NETLIST=$(CURDIR)/$(LAYOUT_NETLIST) TRIGGER_STAGES=$(TRIGGER_STAGES) \
  laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null
endef

# $(call check_floorplan,STAGE)
define check_floorplan
status=0; \
JRX_ROOT=$(CURDIR) JRX_BUILD=$(CURDIR)/$(FLOW) JRX_STAGE=$(1) TRIGGER_STAGES=$(TRIGGER_STAGES) \
  laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(FLOW)/check_floorplan.log \
  scripts/check_floorplan.tcl > /dev/null || status=$$?; \
grep -E '^(PASS|FAIL) ' $(FLOW)/check_floorplan.log || tail -n 20 $(FLOW)/check_floorplan.log; \
exit $$status
endef

# $(call check_placed,STAGE)
define check_placed
JRX_DB=$(CURDIR)/$(FLOW)/$(1).odb \
  laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(FLOW)/check_placed.log \
  scripts/check_placed.tcl > /dev/null || { grep -E '^(FAIL|  )' $(FLOW)/check_placed.log; exit 1; }
endef

# $(call netlist_from_layout,STAGE,NETLIST)
define netlist_from_layout
JRX_DB=$(CURDIR)/$(FLOW)/$(1).odb JRX_NETLIST=$(CURDIR)/$(2) \
  laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2).log tools/write_netlist.tcl > /dev/null
endef

# -----------------------------------------------------------------------------
# Equivalence (eqcheck)
# -----------------------------------------------------------------------------
# $(call prove_equal,NETLIST,OUT_DIR)
define prove_equal
JRX_ROOT=$(CURDIR) JRX_THREADS=$(THREADS) TRIGGER_STAGES=$(TRIGGER_STAGES) \
JRX_STAGES=$(CURDIR)/$(SYNTH)/stages JRX_LIBS="$(SYNTH_LIBS)" JRX_CLOCKS="$(CLOCKS)" \
  tools/equiv.sh $(1) $(2) $(RTL_FILES)
endef

# $(call prove_against,NETLIST,GOLDEN_NETLIST,OUT_DIR)
define prove_against
JRX_GOLDEN=$(CURDIR)/$(2) JRX_ROOT=$(CURDIR) JRX_THREADS=$(THREADS) TRIGGER_STAGES=$(TRIGGER_STAGES) \
JRX_LIBS="$(SYNTH_LIBS)" JRX_CLOCKS="$(CLOCKS)" \
  tools/equiv.sh $(1) $(3) $(RTL_FILES)
endef

# The tool's own name for the target
.PHONY: eqcheck
eqcheck: equiv
