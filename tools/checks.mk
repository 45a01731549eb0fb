# =============================================================================
# checks.mk : checks of the targets that sign-off leaves to the project
# =============================================================================

CHECK          := $(BUILD)/check
CHECK_STAGE    ?= final
CHECK_DB        = $(FLOW)/$(CHECK_STAGE).odb
CHECK_NETLIST   = $(CHECK)/$(CHECK_STAGE).v
CHECK_THREADS  := 4

# A routed stage is timed with its own extracted parasitics, which must exist.
# Stages before routing have none, and their wires are estimated from the
# placement.
ROUTED_STAGES  := final 8_% 9_%
CHECK_SPEF     ?= $(if $(filter $(ROUTED_STAGES),$(CHECK_STAGE)),$(CURDIR)/$(FLOW)/$(CHECK_STAGE).spef)

CHECK_STEPS    := gray clocks slvt scan xcheck

.PHONY: checks check-cases $(addprefix check-,$(CHECK_STEPS)) worst-paths \
        case-gray case-clocks case-slvt case-scan case-xcheck case-worst-paths

# Each check runs even after another fails, so that one run shows every miss
checks:
	@mkdir -p $(CHECK); failed=""; \
	 for step in $(CHECK_STEPS); do \
	   if $(MAKE) --no-print-directory check-$$step > $(CHECK)/$$step.out 2>&1; then \
	     result=PASS; \
	   else \
	     result=FAIL; failed="$$failed $$step"; \
	   fi; \
	   cat $(CHECK)/$$step.out; echo "check $$step: $$result"; echo; \
	 done; \
	 [ -z "$$failed" ] || { echo "checks: failed:$$failed"; exit 1; }; \
	 echo "checks: PASS"

# -----------------------------------------------------------------------------
# Common steps
# -----------------------------------------------------------------------------
# $(call passed,LOG,TITLE)
passed = grep -Eq "^$(2): PASS" $(1)

# $(call show_results,LOG)
show_results = grep -E '^(PASS|FAIL|INFO)  |^[A-Z ]+( SS| FF)?: (PASS|FAIL)' $(1) || tail -n 5 $(1)

# $(call need_database,TITLE)
need_database = test -s $(CHECK_DB) || { echo "FAIL  no database $(CHECK_DB)"; echo "$(1): FAIL"; exit 1; }

# The netlist is written afresh from the database, which make never rebuilds
# for a check
# $(call write_netlist)
write_netlist = $(call netlist_from_layout,$(CHECK_STAGE),$(CHECK_NETLIST))

# -----------------------------------------------------------------------------
# Timing sessions in laypnr, one corner each
# -----------------------------------------------------------------------------
# $(call timing_session,SCRIPT,CORNER,TABLE,CASE,LOG)
define timing_session
JRX_ROOT=$(CURDIR) JRX_BUILD=$(CURDIR)/$(FLOW) JRX_DB=$(CURDIR)/$(CHECK_DB) JRX_SPEF=$(CHECK_SPEF) \
JRX_CORNER=$(2) JRX_TABLE=$(CURDIR)/$(3) JRX_CASE=$(4) \
  laypnr -exit -no_init -no_splash -threads $(CHECK_THREADS) -log $(5) $(1) > /dev/null
endef

# The table also lands in runs/, to be committed after a release run
GRAY_RECORD    := runs/gray_table.rst

check-gray:
	@mkdir -p $(CHECK); rm -f $(CHECK)/gray_*.csv
	@status=0; \
	 for corner in SS FF; do \
	   $(call timing_session,scripts/gray_table.tcl,$$corner,$(CHECK)/gray_$$corner.csv,,$(CHECK)/gray_$$corner.log) \
	     || status=1; \
	   $(call show_results,$(CHECK)/gray_$$corner.log); \
	 done; \
	 python3 scripts/gray_table.py --ss $(CHECK)/gray_SS.csv --ff $(CHECK)/gray_FF.csv \
	   --rst $(CHECK)/gray_table.rst --record $(GRAY_RECORD) --commit '$(LAYOUT_COMMIT)' || status=1; \
	 exit $$status

# -----------------------------------------------------------------------------
# Worst paths of the signed-off layout (OpenROAD)
# -----------------------------------------------------------------------------
# The sessions run sign-off's own timer on its layout and parasitics, because
# laypnr's delays of some AO33 arcs came out up to 25 ps slower than the timer
# of sign-off (commit 4b0d6eb, g_lane[2].u_lane_rx.lock), and the excerpt must
# explain sign-off's slacks. Each session takes about 3.5 minutes.
SIGNOFF_OUT    := $(BUILD)/signoff/astragal_jrx
WORST_RECORD   := runs/worst_paths.rst
PATH_SESSIONS  := func:SS func:FF shift:SS shift:FF

# $(call path_session,MODE,CORNER,TABLE_DIR)
define path_session
JRX_ROOT=$(CURDIR) JRX_BUILD=$(CURDIR)/$(FLOW) JRX_DB=$(CURDIR)/$(SIGNOFF_OUT)/layout/final.odb \
JRX_SPEF=$(CURDIR)/$(SIGNOFF_OUT)/parasitics/$(2).spef JRX_LIBERTY_COPIES=$(CURDIR)/$(SIGNOFF_OUT)/liberty \
JRX_MODE=$(1) JRX_CORNER=$(2) \
JRX_TABLE=$(CURDIR)/$(3)/worst_$(1)_$(2).tsv \
  openroad -exit -no_init -threads $(CHECK_THREADS) scripts/worst_paths.tcl > $(3)/worst_$(1)_$(2).log 2>&1
endef

worst-paths:
	@mkdir -p $(CHECK); rm -f $(CHECK)/worst_*.tsv
	@status=0; \
	 for session in $(PATH_SESSIONS); do \
	   mode=$${session%:*}; corner=$${session#*:}; log=$(CHECK)/worst_$${mode}_$${corner}.log; \
	   $(call path_session,$${mode},$${corner},$(CHECK)) || status=1; \
	   grep -E '^(FAIL  |WORST PATHS)' $$log || tail -n 5 $$log; \
	 done; \
	 python3 scripts/worst_paths.py --tables $(CHECK) --signoff $(SIGNOFF_OUT)/timing \
	   --rst $(CHECK)/worst_paths.rst --record $(WORST_RECORD) --commit '$(LAYOUT_COMMIT)' || status=1; \
	 exit $$status

check-clocks:
	@mkdir -p $(CHECK); rm -f $(CHECK)/clocks_*.csv
	@status=0; \
	 for corner in SS FF; do \
	   $(call timing_session,scripts/clock_report.tcl,$$corner,$(CHECK)/clocks_$$corner.csv,,$(CHECK)/clocks_$$corner.log) \
	     || status=1; \
	   $(call show_results,$(CHECK)/clocks_$$corner.log); \
	   $(call passed,$(CHECK)/clocks_$$corner.log,CLOCK REPORT $$corner) || status=1; \
	 done; \
	 exit $$status

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------
check-slvt:
	@mkdir -p $(CHECK)
	@$(call need_database,SLVT SHARE)
	@$(write_netlist)
	@python3 scripts/slvt_share.py $(CHECK_NETLIST) --top astragal_jrx

# -----------------------------------------------------------------------------
# Simulation (Poppy)
# -----------------------------------------------------------------------------
# The kit models every cell in RVT only, and the fill and tap cells as empty
# modules, so the LVT and SLVT cells get copies under their own names, without
# the shared primitives. Every flop output
# steps 10 ps after its clock. Without that, a zero-delay shift would rest on
# the order in which the simulator settles the clock tree, and a flop behind
# fewer buffers could take its neighbour's new value.
CELL_SOURCES   := $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) $(KIT)/verilog/stdcell/empty.v
CELL_MODELS    := $(foreach vt,R L SL,$(patsubst $(KIT)/verilog/stdcell/%.v,$(CHECK)/cells/%_$(vt).v,$(CELL_SOURCES)))
FLOP_DELAY     := sed -E 's/buf \((QN?), /buf \#0.01 (\1, /'

$(CHECK)/cells/%_R.v: $(KIT)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	@$(FLOP_DELAY) $< > $@

$(CHECK)/cells/%_L.v: $(KIT)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	@awk '/^`timescale|^module/ { keep = 1 } keep { print } /^endmodule/ { keep = 0 }' $< | \
	  sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' | $(FLOP_DELAY) > $@

$(CHECK)/cells/%_SL.v: $(KIT)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	@awk '/^`timescale|^module/ { keep = 1 } keep { print } /^endmodule/ { keep = 0 }' $< | \
	  sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' | $(FLOP_DELAY) > $@

# $(call shift_simulation,NETLIST,CHAIN_HEADER_DIR,LOG)
define shift_simulation
poppy sim -f tb/scan/jrx_scan.f $(1) $(foreach model,$(CELL_MODELS),-v $(model)) \
  -nospecify +incdir+$(2) --top jrx_scan_tb --seed $(SEED) \
  --timescale 1ns/1ps --threads $(CHECK_THREADS) --cache $(BUILD)/sim/cache > $(3) 2>&1
endef

# A run can fail on an assertion or a compile error while its own verdict
# passes, so the simulator's errors are shown with it
# $(call simulator_errors,LOG)
simulator_errors = grep -E -m 10 -A 1 '^ERROR|error:' $(1) || true

# $(call xcheck_simulation,RTL_FILES,LOG)
define xcheck_simulation
poppy sim $(1) -f tb/xcheck/jrx_xcheck.f -v $(KIT_CELL_MODEL) --top jrx_xcheck_tb --seed $(SEED) \
  --timescale 1ns/1ps --threads 1 --cache $(BUILD)/sim/cache > $(2) 2>&1
endef

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------
SCAN_CHECK     := $(CHECK)/scan

check-scan: $(CELL_MODELS)
	@mkdir -p $(SCAN_CHECK)
	@$(call need_database,SCAN SHIFT)
	@$(write_netlist)
	@python3 tb/scan/scan_chains.py $(CHECK_NETLIST) --header $(SCAN_CHECK)/scan_chains.svh \
	  --order $(SCAN_CHECK)/scan_chains.txt
	@status=0; $(call shift_simulation,$(CHECK_NETLIST),$(SCAN_CHECK),$(SCAN_CHECK)/shift.log) || status=1; \
	 $(call show_results,$(SCAN_CHECK)/shift.log); \
	 [ $$status -eq 0 ] && $(call passed,$(SCAN_CHECK)/shift.log,SCAN SHIFT) || \
	   { $(call simulator_errors,$(SCAN_CHECK)/shift.log); echo "SCAN SHIFT: FAIL (the simulation ended with errors, log $(SCAN_CHECK)/shift.log)"; exit 1; }

# -----------------------------------------------------------------------------
# Four-state simulation after reset
# -----------------------------------------------------------------------------
check-xcheck:
	@mkdir -p $(CHECK) $(BUILD)/sim
	@status=0; $(call xcheck_simulation,$(RTL_FILES),$(CHECK)/xcheck.log) || status=1; \
	 $(call show_results,$(CHECK)/xcheck.log); \
	 [ $$status -eq 0 ] && $(call passed,$(CHECK)/xcheck.log,XCHECK) || \
	   { $(call simulator_errors,$(CHECK)/xcheck.log); echo "XCHECK: FAIL (the simulation ended with errors, log $(CHECK)/xcheck.log)"; exit 1; }

# -----------------------------------------------------------------------------
# Bad inputs, each of which a check must catch
# -----------------------------------------------------------------------------
# A case is caught when the check fails with the expected line, and the same
# check on the good input shows the passing line for that item.
CASES          := $(CHECK)/cases

# $(call expect,LOG,PATTERN,MESSAGE)
expect = grep -Eq "$(2)" $(1) && echo "$(3)" || { echo "not as expected ($(3)), log $(1)"; exit 1; }

check-cases: case-gray case-clocks case-slvt case-scan case-xcheck case-worst-paths
	@echo "check-cases: every bad input caught"

case-gray:
	@mkdir -p $(CASES)
	@$(call timing_session,scripts/gray_table.tcl,SS,$(CASES)/gray_good.csv,,$(CASES)/gray_good.log) || true
	@$(call expect,$(CASES)/gray_good.log,^PASS  SS  lane 1 write,case gray: good input passes)
	@! $(call timing_session,scripts/gray_table.tcl,SS,$(CASES)/gray_bad.csv,$(CURDIR)/tests/cases/gray_loaded_bit.tcl,$(CASES)/gray_bad.log)
	@$(call expect,$(CASES)/gray_bad.log,^FAIL  SS  lane 1 write,case gray_loaded_bit: caught)
	@! python3 scripts/gray_table.py --ss tests/cases/gray_truncated.csv --ff tests/cases/gray_truncated.csv \
	   --rst $(CASES)/gray_truncated.rst > $(CASES)/gray_truncated.log
	@$(call expect,$(CASES)/gray_truncated.log,^FAIL  .* lacks lane 1 read,case gray_truncated: caught)

# Session tables whose slack on one path is 20 ps below sign-off's
case-worst-paths:
	@mkdir -p $(CASES)
	@! python3 scripts/worst_paths.py --tables tests/cases/worst_paths_stale \
	   --signoff tests/cases/worst_paths_stale/signoff --rst $(CASES)/worst_paths_stale.rst \
	   > $(CASES)/worst_paths_stale.log
	@$(call expect,$(CASES)/worst_paths_stale.log,^FAIL  func SS setup core_clk: 50.0 ps against sign-off's 70.0 ps,case worst_paths_stale: caught)

case-clocks:
	@mkdir -p $(CASES)
	@$(call timing_session,scripts/clock_report.tcl,SS,$(CASES)/clocks_good.csv,,$(CASES)/clocks_good.log) || true
	@$(call expect,$(CASES)/clocks_good.log,^PASS  SS  core_clk  skew,case clocks: good input passes)
	@! $(call timing_session,scripts/clock_report.tcl,SS,$(CASES)/clocks_bad.csv,$(CURDIR)/tests/cases/clock_heavy_leaf.tcl,$(CASES)/clocks_bad.log)
	@$(call expect,$(CASES)/clocks_bad.log,^FAIL  SS  core_clk  skew,case clock_heavy_leaf: caught)

case-slvt:
	@mkdir -p $(CASES)
	@! python3 scripts/slvt_share.py tests/cases/slvt_heavy.v --top slvt_heavy > $(CASES)/slvt_heavy.log
	@$(call expect,$(CASES)/slvt_heavy.log,^FAIL  SLVT share 50.0%,case slvt_heavy: caught)
	@! python3 scripts/slvt_share.py tests/cases/slvt_unknown_cell.v --top slvt_unknown_cell \
	   > $(CASES)/slvt_unknown_cell.log
	@$(call expect,$(CASES)/slvt_unknown_cell.log,^FAIL  1 instances of .sky130_fd_sc_hd__buf_2,case slvt_unknown_cell: caught)

# The broken netlists are shifted with the chain order of the good one, which
# is what the stitching laid down
case-scan: $(CELL_MODELS)
	@mkdir -p $(CASES)/scan
	@$(call need_database,SCAN SHIFT)
	@$(write_netlist)
	@python3 tb/scan/scan_chains.py $(CHECK_NETLIST) --header $(CASES)/scan/scan_chains.svh \
	  --order $(CASES)/scan/scan_chains.txt > $(CASES)/scan_good_order.log
	@$(call expect,$(CASES)/scan_good_order.log,^SCAN CHAINS: PASS,case scan: good chain order passes)
	@$(call shift_simulation,$(CHECK_NETLIST),$(CASES)/scan,$(CASES)/scan_good.log) || \
	  { echo "case scan: the good netlist fails, log $(CASES)/scan_good.log"; exit 1; }
	@$(call expect,$(CASES)/scan_good.log,^SCAN SHIFT: PASS,case scan: good netlist shifts)
	@for edit in scan_swapped_links:5 scan_cut_link:12; do \
	   name=$${edit%:*}; chain=$${edit#*:}; netlist=$(CASES)/$$name.v; \
	   python3 tb/scan/break_chain.py $(CHECK_NETLIST) tests/cases/$$name.edit $$netlist || exit 1; \
	   ! python3 tb/scan/scan_chains.py $$netlist --header $(CASES)/$$name.svh \
	     --order $(CASES)/$$name.txt > $(CASES)/$${name}_order.log || exit 1; \
	   $(call expect,$(CASES)/$${name}_order.log,^FAIL  chain order,case $$name: caught in the chain order); \
	   ! $(call shift_simulation,$$netlist,$(CASES)/scan,$(CASES)/$$name.log) || exit 1; \
	   $(call expect,$(CASES)/$$name.log,^FAIL  chain +$$chain ,case $$name: caught by the shift); \
	 done

case-xcheck:
	@mkdir -p $(CASES) $(BUILD)/sim
	@$(call xcheck_simulation,$(RTL_FILES),$(CASES)/xcheck_good.log) || \
	  { echo "case xcheck: the good RTL fails, log $(CASES)/xcheck_good.log"; exit 1; }
	@$(call expect,$(CASES)/xcheck_good.log,^PASS  hreadyout,case xcheck: good RTL passes)
	@rm -rf $(CASES)/xcheck && mkdir -p $(CASES)/xcheck && cp -r rtl $(CASES)/xcheck/
	@patch -s -d $(CASES)/xcheck -p1 --no-backup-if-mismatch < tests/cases/xcheck_phase_without_reset.patch
	@! $(call xcheck_simulation,$(addprefix $(CASES)/xcheck/,$(RTL_FILES)),$(CASES)/xcheck_bad.log)
	@$(call expect,$(CASES)/xcheck_bad.log,^FAIL  hreadyout,case xcheck_phase_without_reset: caught)
