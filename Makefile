# =============================================================================
# Makefile : build, test and sign-off targets of astragal_jrx
# =============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -eu -o pipefail -c
.DEFAULT_GOAL  := help
.DELETE_ON_ERROR:

# Sign-off elaborates the RTL with its own parameter default, so make takes the
# same default from the top level
TRIGGER_STAGES ?= $(shell sed -n 's/^ *parameter int TRIGGER_STAGES *= *\([0-9]*\).*/\1/p' rtl/astragal_jrx.sv)
ifeq ($(TRIGGER_STAGES),)
$(error no TRIGGER_STAGES default in rtl/astragal_jrx.sv)
endif
THREADS        ?= 8
SEED           ?= 1

BUILD          := build
STAMPS         := $(BUILD)/stamps
SYNTH          := $(BUILD)/synth
FLOW           := $(BUILD)/flow
CONFIG         := signoff/astragal_jrx.toml
NETLIST        := $(SYNTH)/astragal_jrx.v

# Generated records name the commit of the layout they were made from. Give
# LAYOUT_COMMIT on the command line when the layout comes from another checkout.
LAYOUT_COMMIT  ?= $(shell scripts/layout_commit.sh)

# design.json holds the one list of sources, clocks and bench runs
design_field    = $(shell python3 scripts/design_field.py $(1))
RTL_FILES      := $(call design_field,files)
BENCH_TOP       = $(call design_field,bench.top)
CLOCKS         := $(shell python3 scripts/design_field.py clocks | cut -d' ' -f1)
FIRST_PERIOD    = $(call design_field,clocks.0.period_ns)

# -----------------------------------------------------------------------------
# Kit libraries (slow corner, three Vt flavours, macros last)
# -----------------------------------------------------------------------------
LIB_DIR        := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT       := RVT LVT SLVT
SYNTH_LIBS     := $(foreach vt,$(SYNTH_VT), \
                    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                  $(LIB_DIR)/fakeregfile_64x64.lib \
                  $(LIB_DIR)/fakeram_256x64.lib

include tools/tools.mk
include tools/checks.mk
include tools/backend.mk

.PHONY: help unit bench sweep case-throughput case-sweep model synth floorplan place layout equiv early signoff fault-netlist \
        check-placed check-floorplan ci ci-% clean FORCE

help:
	@echo "targets: unit bench sweep model synth floorplan place layout equiv early signoff"
	@echo "         gds handoff picture check-placed check-floorplan worst-paths ci clean"
	@echo "settings: TRIGGER_STAGES=$(TRIGGER_STAGES) THREADS=$(THREADS) SEED=$(SEED)"

# -----------------------------------------------------------------------------
# Unit testbenches: every tb/unit/NAME.f with top NAME_tb
# -----------------------------------------------------------------------------
UNIT_LISTS     := $(sort $(wildcard tb/unit/*.f))
UNIT_NAMES     := $(basename $(notdir $(UNIT_LISTS)))

unit: $(addprefix unit-,$(UNIT_NAMES))
	@if [ -z "$(UNIT_NAMES)" ]; then echo "unit: no tb/unit/*.f found"; exit 1; fi
	@echo "unit: $(words $(UNIT_NAMES)) testbenches passed"

unit-%: FORCE
	@mkdir -p $(BUILD)/unit $(BUILD)/sim
	@status=0; $(call simulate,tb/unit/$*.f,$*_tb,,$(BUILD)/unit/$*.log) || status=$$?; \
	 if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(BUILD)/unit/$*.log)" = "UNIT PASS" ]; then \
	   echo "unit $*: PASS"; \
	 else \
	   tail -n 20 $(BUILD)/unit/$*.log; echo "unit $*: FAIL (exit $$status, log $(BUILD)/unit/$*.log)"; exit 1; \
	 fi

# -----------------------------------------------------------------------------
# Top-level bench: every run that design.json lists
# -----------------------------------------------------------------------------
bench:
	@mkdir -p $(BUILD)/bench $(BUILD)/sim
	@runs=$$(python3 scripts/design_field.py bench.plusargs | wc -l); \
	 if [ $$runs -eq 0 ]; then echo "bench: no runs listed"; exit 1; fi; \
	 failed=0; \
	 while IFS= read -r plusargs; do \
	   name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	   log=$(BUILD)/bench/$$name.log; status=0; \
	   $(call simulate,tb/jrx_tb.f,$(BENCH_TOP),$$plusargs +period_ns=$(FIRST_PERIOD),$$log) || status=$$?; \
	   if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	     echo "bench $$name: PASS"; \
	   else \
	     echo "bench $$name: FAIL (exit $$status, log $$log)"; failed=$$((failed + 1)); \
	   fi; \
	 done < <(python3 scripts/design_field.py bench.plusargs); \
	 [ $$failed -eq 0 ] || { echo "bench: $$failed of $$runs runs failed"; exit 1; }

model:
	model/murphi/run.sh

# -----------------------------------------------------------------------------
# Constant-latency sweep: the skew run with many random sessions
# -----------------------------------------------------------------------------
# The table is copied into runs/ only when every session passes.
SESSIONS       ?= 120
SWEEP          := $(BUILD)/sweep
SWEEP_ARGS     := +test=skew +seed=$(SEED) +sessions=$(SESSIONS) +odd_fk
SWEEP_TABLE    := runs/latency_sweep.csv

sweep:
	@mkdir -p $(SWEEP) $(BUILD)/sim
	@status=0; \
	 $(call simulate,tb/jrx_tb.f,$(BENCH_TOP),$(SWEEP_ARGS) $(EXTRA_PLUSARGS) +period_ns=$(FIRST_PERIOD),$(SWEEP)/sweep.log) || status=$$?; \
	 python3 scripts/latency_sweep.py $(SWEEP)/sweep.log --sessions $(SESSIONS) \
	   --plusargs "$(strip $(SWEEP_ARGS) $(EXTRA_PLUSARGS))" --table $(SWEEP)/latency_sweep.csv || status=1; \
	 [ $$status -eq 0 ] || { echo "sweep: FAIL, log $(SWEEP)/sweep.log"; exit 1; }
	@cp $(SWEEP)/latency_sweep.csv $(SWEEP_TABLE)
	@echo "sweep: PASS, table $(SWEEP_TABLE)"

# Bad inputs of the bench figures: lanes slower than a link may run, and a
# sweep beyond the deskew ranges
BENCH_CASES    := $(BUILD)/bench_cases

check-cases: case-throughput case-sweep

case-throughput:
	@mkdir -p $(BENCH_CASES) $(BUILD)/sim
	@$(call simulate,tb/jrx_tb.f,$(BENCH_TOP),+test=workload +seed=1 $$(cat tests/cases/throughput_slow_lanes.args) +period_ns=$(FIRST_PERIOD),$(BENCH_CASES)/throughput.log) || true
	@grep -q "^BENCH FAIL" $(BENCH_CASES)/throughput.log && grep -Eq "^BENCH ERROR.* sample sets per us, at least" $(BENCH_CASES)/throughput.log \
	  && echo "case throughput_slow_lanes: caught" \
	  || { echo "case throughput_slow_lanes: not caught, log $(BENCH_CASES)/throughput.log"; exit 1; }

case-sweep:
	@mkdir -p $(BENCH_CASES)
	@! $(MAKE) --no-print-directory sweep SESSIONS=6 SWEEP=$(BENCH_CASES)/sweep \
	   SWEEP_TABLE=$(BENCH_CASES)/sweep_table.csv \
	   EXTRA_PLUSARGS="$$(cat tests/cases/sweep_beyond_range.args)" > $(BENCH_CASES)/sweep_beyond_range.log 2>&1 \
	  || { echo "case sweep_beyond_range: not caught, log $(BENCH_CASES)/sweep_beyond_range.log"; exit 1; }
	@grep -q "^FAIL  sessions .* failed" $(BENCH_CASES)/sweep_beyond_range.log && echo "case sweep_beyond_range: caught" \
	  || { echo "case sweep_beyond_range: not as expected, log $(BENCH_CASES)/sweep_beyond_range.log"; exit 1; }
	@! python3 scripts/latency_sweep.py tests/cases/latency_sweep_spread.log --sessions 4 \
	   --table $(BENCH_CASES)/latency_sweep_spread.csv > $(BENCH_CASES)/latency_sweep_spread.out \
	  || { echo "case latency_sweep_spread: not caught"; exit 1; }
	@grep -q "^FAIL  latencies seen: 7 8" $(BENCH_CASES)/latency_sweep_spread.out && echo "case latency_sweep_spread: caught" \
	  || { echo "case latency_sweep_spread: not as expected, see $(BENCH_CASES)/latency_sweep_spread.out"; exit 1; }


# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The mode constraints are used once they exist. Before that a clock-only file
# is made from design.json, so that trial netlists have a timing aim.
FUNC_SDC       := constraints/astragal_jrx_func.sdc
SYNTH_SDC      := $(if $(wildcard $(FUNC_SDC)),$(FUNC_SDC),$(SYNTH)/clocks.sdc)

$(SYNTH)/clocks.sdc: design.json
	@mkdir -p $(SYNTH)
	python3 scripts/design_field.py clocks | \
	  awk '{ printf "create_clock -name %s -period %d [get_ports %s]\n", $$1, $$2 * 1000, $$1 }' > $@
	echo "set_clock_groups -asynchronous $(foreach clock,$(CLOCKS),-group $(clock))" >> $@

$(STAMPS)/synth.sum: FORCE $(SYNTH_SDC)
	@scripts/stamp.sh $@ tools/synth.tcl design.json $(RTL_FILES) $(SYNTH_SDC) \
	  TRIGGER_STAGES=$(TRIGGER_STAGES) LIBS="$(SYNTH_LIBS)"

$(NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH)/units
	@echo "synthesis: TRIGGER_STAGES=$(TRIGGER_STAGES), log $(SYNTH)/synth.log"
	@rm -f $@
	@$(call synthesize,$(SYNTH),$(SYNTH_SDC),$(RTL_FILES),0) || { $(call synthesis_faults,$(SYNTH)); exit 1; }
	@$(call synthesize,$(SYNTH)/units,$(SYNTH_SDC),$(RTL_FILES),1) || { $(call synthesis_faults,$(SYNTH)/units); exit 1; }
	@cp $(SYNTH_SDC) $(SYNTH)/astragal_jrx.sdc
	@$(call count_cells,$@,$(SYNTH)/cell_counts.txt)
	@python3 scripts/unit_cells.py $@ $(SYNTH)/units/units.v | tee $(SYNTH)/unit_cells.txt
	@cat $(SYNTH)/clock_slack.txt

synth: $(NETLIST)

# -----------------------------------------------------------------------------
# Layout stages: flow/N_NAME.tcl, each from the stage before it
# -----------------------------------------------------------------------------
# The ECO stages of release 1.1 (flow/NN_eco_NAME.tcl) start from the routed
# database of release 1.0 and are neither its stages nor its inputs
STAGE_SCRIPTS  := $(shell ls flow/[0-9]*_*.tcl 2>/dev/null | xargs -r -n1 basename | sed 's/\.tcl$$//' | sort -V)
# A filter pattern holds a single %, so the ECO stages are found by findstring
ECO_STAGES     := $(foreach stage,$(STAGE_SCRIPTS),$(if $(findstring _eco_,$(stage)),$(stage)))
LAYOUT_STAGES  := $(filter-out $(ECO_STAGES),$(STAGE_SCRIPTS))
FLOW_SHARED    := $(filter-out $(addprefix flow/,$(addsuffix .tcl,$(STAGE_SCRIPTS))) flow/eco_%,$(wildcard flow/*))
CONSTRAINTS    := $(wildcard constraints/*.sdc)

# the first stage reads the netlist, every later one the stage before it
STAGE_INPUTS   := $(NETLIST) $(patsubst %,$(FLOW)/%.odb,$(LAYOUT_STAGES))
$(foreach index,$(shell seq 1 $(words $(LAYOUT_STAGES))), \
  $(eval INPUT_$(word $(index),$(LAYOUT_STAGES)) := $(word $(index),$(STAGE_INPUTS))))

$(STAMPS)/layout-%.sum: FORCE
	@scripts/stamp.sh $@ flow/$*.tcl $(FLOW_SHARED) $(CONSTRAINTS) $(INPUT_$*) \
	  TRIGGER_STAGES=$(TRIGGER_STAGES)

$(FLOW)/%.odb: $(STAMPS)/layout-%.sum
	@mkdir -p $(FLOW)
	@echo "layout $*: log $(FLOW)/$*.log"
	@rm -f $@ $(FLOW)/$*.def
	@$(call layout,flow/$*.tcl,$(FLOW)/$*.log) || { tail -n 30 $(FLOW)/$*.log; exit 1; }
	@test -s $@ && test -s $(FLOW)/$*.def || { echo "layout $*: no $@ or DEF written"; exit 1; }

$(foreach stage,$(LAYOUT_STAGES),$(eval $(STAMPS)/layout-$(stage).sum: $(INPUT_$(stage))))

FLOORPLAN_STAGE := $(firstword $(filter %_floorplan,$(LAYOUT_STAGES)))
PLACED_STAGE    := $(lastword $(filter %_dplace,$(LAYOUT_STAGES)))
LAST_STAGE      := $(lastword $(LAYOUT_STAGES))

ifneq ($(LAYOUT_STAGES),)
floorplan: $(FLOW)/$(FLOORPLAN_STAGE).odb
place: $(FLOW)/$(PLACED_STAGE).odb
layout: $(FLOW)/$(LAST_STAGE).odb
else
floorplan place layout:
	@echo "$@: no layout stage scripts flow/N_NAME.tcl"; exit 1
endif

# -----------------------------------------------------------------------------
# Linked netlist in place of the final DEF
# -----------------------------------------------------------------------------
# A planted crossing fault is judged on a fresh synthesis without a layout.
# The linked netlist overwrites any routed final.def, so this target is meant
# for the copies that the faults check makes.
fault-netlist: $(NETLIST)
	@mkdir -p $(FLOW)
	@rm -f $(FLOW)/final.def
	@$(call layout,scripts/linked_netlist.tcl,$(FLOW)/linked_netlist.log) || { tail -n 20 $(FLOW)/linked_netlist.log; exit 1; }
	@test -s $(FLOW)/final.def || { echo "fault-netlist: no $(FLOW)/final.def written"; exit 1; }

# -----------------------------------------------------------------------------
# Equivalence of the last layout stage with the RTL
# -----------------------------------------------------------------------------
EQUIV_STAGE    ?= $(LAST_STAGE)
EQUIV          := $(BUILD)/equiv

$(EQUIV)/$(EQUIV_STAGE).v: $(FLOW)/$(EQUIV_STAGE).odb
	@mkdir -p $(EQUIV)
	@$(call netlist_from_layout,$(EQUIV_STAGE),$@)

equiv: $(EQUIV)/$(EQUIV_STAGE).v $(NETLIST)
	@$(call prove_equal,$<,$(EQUIV)/$(EQUIV_STAGE))

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
early: $(FLOW)/$(PLACED_STAGE).odb
	signoff run $(CONFIG) --early $(FLOW)/$(PLACED_STAGE).def

check-placed: $(FLOW)/$(PLACED_STAGE).odb
	@$(call check_placed,$(PLACED_STAGE))
	@echo "check-placed: PASS"

check-floorplan: $(FLOW)/$(PLACED_STAGE).odb
	@test -n "$(wildcard scripts/check_floorplan.*)" || { echo "check-floorplan: no script"; exit 1; }
	@$(call check_floorplan,$(PLACED_STAGE))

# The release run. From a clean checkout it builds synthesis, every layout
# stage, the GDS and the hand-off views, runs the whole sign-off with its
# figures recorded in runs/signoff.csv, then the project's own checks on the
# same layout and the excerpt of sign-off's worst paths, and then the same for
# the ECO of release 1.1 on that layout (eco-signoff). The steps after the
# build run even after another fails, so that one pass shows every miss; the
# log of each lands in build/release.
RELEASE        := $(BUILD)/release

signoff:
	@mkdir -p $(RELEASE)
	@$(MAKE) --no-print-directory synth layout handoff 2>&1 | tee $(RELEASE)/build.log
	@status=0; \
	 signoff run $(CONFIG) --record 2>&1 | tee $(RELEASE)/signoff.log || status=1; \
	 $(MAKE) --no-print-directory checks 2>&1 | tee $(RELEASE)/checks.log || status=1; \
	 $(MAKE) --no-print-directory worst-paths 2>&1 | tee $(RELEASE)/worst_paths.log || status=1; \
	 $(MAKE) --no-print-directory eco-signoff || status=1; \
	 exit $$status

# -----------------------------------------------------------------------------
# Release 1.1: the ILAS mark ECO on the routed database of release 1.0
# -----------------------------------------------------------------------------
# Release 1.0's sources stay as they are. The patches in eco/ are applied to a
# copy of rtl/, tb/, model/ and design.json under build/eco/src, whose design
# file names the copies. The ECO stages read the routed 1.0 database and the
# synthesis of the patched RTL.
ECO            := $(BUILD)/eco
ECO_SRC        := $(ECO)/src
ECO_PATCHES    := $(sort $(wildcard eco/*.patch))
ECO_DESIGN     := $(ECO)/design.json
ECO_CONFIG     := signoff/astragal_jrx_eco.toml
ECO_RTL        := $(addprefix $(ECO_SRC)/,$(call design_field,files))
ECO_SYNTH      := $(ECO)/synth
ECO_NETLIST    := $(ECO_SYNTH)/astragal_jrx.v
ECO_FLOW       := $(ECO)/flow
ECO_CHECK      := $(ECO)/check
ECO_SIGNOFF    := $(BUILD)/signoff/astragal_jrx_eco
ECO_SHARED     := $(wildcard flow/eco_*)
ECO_SCRIPTS    := scripts/eco_cones.py
ECO_COPIED     := design.json $(shell git ls-files rtl tb model 2>/dev/null || find rtl tb model -type f)

.PHONY: eco-src eco-synth eco-layout eco-checks eco-worst-paths eco-signoff eco-case eco-handoff eco-views \
        eco-unit eco-bench

# The synthesis and the checks of the copy run in a make of their own
# (ECO_COPY=1), which takes the 1.0 rules with the copy's folders and files
ifeq ($(ECO_COPY),)

$(STAMPS)/eco-src.sum: FORCE
	@scripts/stamp.sh $@ $(ECO_PATCHES) $(ECO_COPIED) scripts/eco_design.py

$(ECO_DESIGN): $(STAMPS)/eco-src.sum
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patches in eco/"; exit 1; }
	@rm -rf $(ECO_SRC) $@
	@mkdir -p $(ECO_SRC)
	@tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	   patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	 done
	@python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $@
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC), design file $@"

eco-src: $(ECO_DESIGN)

# The patched RTL is synthesized as release 1.0 was, into a folder of its own
$(ECO_NETLIST): $(ECO_DESIGN) FORCE
	@$(MAKE) --no-print-directory synth ECO_COPY=1 SYNTH=$(ECO_SYNTH) STAMPS=$(ECO)/stamps RTL_FILES="$(ECO_RTL)"

eco-synth: $(ECO_NETLIST)

# the first ECO stage reads the routed 1.0 database, every later one the
# stage before it
ECO_INPUTS     := $(FLOW)/final.odb $(patsubst %,$(ECO_FLOW)/%.odb,$(ECO_STAGES))
$(foreach index,$(shell seq 1 $(words $(ECO_STAGES))), \
  $(eval ECO_INPUT_$(word $(index),$(ECO_STAGES)) := $(word $(index),$(ECO_INPUTS))))

$(STAMPS)/eco-%.sum: FORCE
	@scripts/stamp.sh $@ flow/$*.tcl $(FLOW_SHARED) $(ECO_SHARED) $(ECO_SCRIPTS) $(CONSTRAINTS) $(ECO_INPUT_$*) $(ECO_NETLIST) \
	  TRIGGER_STAGES=$(TRIGGER_STAGES)

$(foreach stage,$(ECO_STAGES),$(eval $(STAMPS)/eco-$(stage).sum: $(ECO_INPUT_$(stage)) $(ECO_NETLIST)))

$(ECO_FLOW)/%.odb: $(STAMPS)/eco-%.sum
	@mkdir -p $(ECO_FLOW)
	@echo "eco $*: log $(ECO_FLOW)/$*.log"
	@rm -f $@ $(ECO_FLOW)/$*.def
	@$(call eco_stage,flow/$*.tcl,$(ECO_FLOW)/$*.log) || { tail -n 30 $(ECO_FLOW)/$*.log; exit 1; }
	@test -s $@ && test -s $(ECO_FLOW)/$*.def || { echo "eco $*: no $@ or DEF written"; exit 1; }

ECO_LAST       := $(lastword $(ECO_STAGES))
ECO_FINAL      := $(addprefix $(ECO_FLOW)/final.,odb def v spef)

ifneq ($(ECO_STAGES),)
$(ECO_FINAL): $(ECO_FLOW)/$(ECO_LAST).odb
	@test -s $@ || { echo "eco: $(ECO_LAST) wrote no $@"; exit 1; }
else
$(ECO_FINAL):
	@echo "eco: no stage scripts flow/NN_eco_NAME.tcl"; exit 1
endif

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def scripts/gds_merge.py
	@$(call merge_gds,$<,$@,$(ECO_FLOW)/gds_merge.log)

eco-layout: $(ECO_FINAL) $(ECO_FLOW)/final.gds

# The project's own checks and the worst-path excerpt on the ECO layout, with
# records of their own in runs/
ECO_CHECK_ARGS  = ECO_COPY=1 FLOW=$(ECO_FLOW) CHECK=$(ECO_CHECK) RTL_FILES="$(ECO_RTL)" SIGNOFF_OUT=$(ECO_SIGNOFF) \
                  GRAY_RECORD=runs/eco_gray_table.rst WORST_RECORD=runs/eco_worst_paths.rst

eco-checks: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory checks $(ECO_CHECK_ARGS)

eco-worst-paths:
	@$(MAKE) --no-print-directory worst-paths $(ECO_CHECK_ARGS)

# Hand-off views of the ECO layout, by the 1.0 rules. The final files of the
# ECO stages are taken as they are, so that the copy's make never reaches for
# a 1.0 stage in the ECO folder.
ECO_HANDOFF    := $(ECO)/handoff
ECO_VIEWS      := views/1.1

eco-handoff: $(ECO_FINAL) $(ECO_FLOW)/final.gds
	@$(MAKE) --no-print-directory handoff ECO_COPY=1 FLOW=$(ECO_FLOW) HANDOFF=$(ECO_HANDOFF) \
	  $(foreach file,$^,-o $(file))

# The ECO keeps the outline, the pins and the constraints, so its abstract and
# mode constraints equal those of 1.0 in views/, and only the timing views
# differ
ECO_VIEW_FILES := $(foreach corner,$(HANDOFF_CORNERS),astragal_jrx_$(corner).lib)

eco-views: eco-handoff
	@mkdir -p $(ECO_VIEWS)
	@cp $(addprefix $(ECO_HANDOFF)/,$(ECO_VIEW_FILES)) $(ECO_VIEWS)/
	@echo "eco-views: copied $(words $(ECO_VIEW_FILES)) views of the ECO layout into $(ECO_VIEWS); record the commit in views/README.rst"

# Release 1.1 after release 1.0, logged in build/release
eco-signoff:
	@mkdir -p $(RELEASE)
	@$(MAKE) --no-print-directory eco-synth eco-layout eco-handoff 2>&1 | tee $(RELEASE)/eco_build.log
	@status=0; \
	 signoff run $(ECO_CONFIG) --record 2>&1 | tee $(RELEASE)/eco_signoff.log || status=1; \
	 $(MAKE) --no-print-directory eco-case 2>&1 | tee $(RELEASE)/eco_case.log || status=1; \
	 $(MAKE) --no-print-directory eco-checks 2>&1 | tee $(RELEASE)/eco_checks.log || status=1; \
	 $(MAKE) --no-print-directory eco-worst-paths 2>&1 | tee $(RELEASE)/eco_worst_paths.log || status=1; \
	 exit $$status

# Picture of the changed area, the added cells highlighted (OpenROAD)
ECO_PICTURE    := doc/eco_area.png

$(ECO_PICTURE): $(ECO_FLOW)/final.def $(ECO_FLOW)/10_eco_edit_cells.txt scripts/eco_picture.tcl
	@QT_QPA_PLATFORM=offscreen JRX_ROOT=$(CURDIR) JRX_BUILD=$(CURDIR)/$(ECO_FLOW) JRX_DEF=$(abspath $<) \
	  JRX_CELLS=$(abspath $(ECO_FLOW)/10_eco_edit_cells.txt) JRX_PICTURE=$(abspath $@) \
	  openroad -gui -no_init -exit scripts/eco_picture.tcl > $(ECO_FLOW)/eco_picture.log 2>&1 \
	  || { tail -n 20 $(ECO_FLOW)/eco_picture.log; exit 1; }
	@tail -n 1 $(ECO_FLOW)/eco_picture.log

eco-picture: $(ECO_PICTURE)

# Sign-off's drc checks a draw of the die's windows of about 10 um. These run
# the drc check alone with further seeds, side by side and each in a folder of
# its own, and list which runs checked the windows that hold the ECO's added
# cells. They stay outside make signoff.
ECO_DRC        := $(BUILD)/eco_drc
DRC_SEEDS      ?= 12 17 19
DRC_JOBS       ?= 4
CELL_LEFS      := $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: eco-drc-seeds eco-drc-windows eco-picture

eco-drc-seeds: $(ECO_FLOW)/final.gds
	@mkdir -p $(ECO_DRC)
	@for seed in $(DRC_SEEDS); do \
	   signoff run $(ECO_CONFIG) --only drc --seed $$seed -j $(DRC_JOBS) --out $(ECO_DRC)/seed$$seed \
	     > $(ECO_DRC)/seed$$seed.log 2>&1 & \
	 done; wait
	@for seed in $(DRC_SEEDS); do echo "seed $$seed: $$(tail -n 1 $(ECO_DRC)/seed$$seed.log)"; done

eco-drc-windows:
	@$(PYTHON_EXE) scripts/drc_windows.py --cells $(ECO_FLOW)/10_eco_edit_cells.txt --lef $(CELL_LEFS) \
	  --def $(ECO_FLOW)/final.def --runs sign-off=$(ECO_SIGNOFF) $(foreach seed,$(DRC_SEEDS),seed-$(seed)=$(ECO_DRC)/seed$(seed)) \
	  --rst $(ECO_DRC)/windows.rst

# Unit testbenches, bench runs and the ILAS end case on the patched copy, with
# file lists that name the copy's files and logs in build/eco/test
ECO_TEST       := $(ECO)/test
ECO_FIELD       = cd $(ECO_SRC) && python3 $(CURDIR)/scripts/design_field.py
ECO_CASE_ARGS  := +test=ilas_end +seed=1
ECO_CASE_LINE  := smp_tuser[5:4] 10 on set 14, expected 00

eco-unit: $(ECO_DESIGN)
	@mkdir -p $(ECO_TEST)/unit $(BUILD)/sim
	@failed=0; \
	 for list in $(ECO_SRC)/tb/unit/*.f $(ECO_SRC)/tb/jrx_model_tb.f; do \
	   name=$$(basename $$list .f); name=$${name%_tb}; \
	   log=$(ECO_TEST)/unit/$$name.log; status=0; \
	   sed 's#^#$(ECO_SRC)/#' $$list > $(ECO_TEST)/unit/$$name.f; \
	   $(call simulate,$(ECO_TEST)/unit/$$name.f,$${name}_tb,,$$log) || status=$$?; \
	   if [ $$status -eq 0 ] && [[ "$$(tail -n 1 $$log)" =~ ^(UNIT|MODEL)\ PASS$$ ]]; then \
	     echo "eco-unit $$name: PASS"; \
	   else \
	     tail -n 5 $$log; echo "eco-unit $$name: FAIL (exit $$status, log $$log)"; failed=$$((failed + 1)); \
	   fi; \
	 done; \
	 [ $$failed -eq 0 ] || { echo "eco-unit: $$failed testbenches failed"; exit 1; }

eco-bench: $(ECO_DESIGN)
	@mkdir -p $(ECO_TEST)/bench $(BUILD)/sim
	@sed 's#^#$(ECO_SRC)/#' $(ECO_SRC)/tb/jrx_tb.f > $(ECO_TEST)/bench/jrx_tb.f
	@period=$$($(ECO_FIELD) clocks.0.period_ns); top=$$($(ECO_FIELD) bench.top); failed=0; runs=0; \
	 while IFS= read -r plusargs; do \
	   name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	   log=$(ECO_TEST)/bench/$$name.log; status=0; runs=$$((runs + 1)); \
	   $(call simulate,$(ECO_TEST)/bench/jrx_tb.f,$$top,$$plusargs +period_ns=$$period,$$log) || status=$$?; \
	   if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	     echo "eco-bench $$name: PASS"; \
	   else \
	     echo "eco-bench $$name: FAIL (exit $$status, log $$log)"; failed=$$((failed + 1)); \
	   fi; \
	 done < <($(ECO_FIELD) bench.plusargs; echo "$(ECO_CASE_ARGS)"); \
	 [ $$failed -eq 0 ] || { echo "eco-bench: $$failed of $$runs runs failed"; exit 1; }

# The case must fail on the 1.0 RTL with the checker's line for set 14 at
# K = 7, and pass on the patched RTL, with the copy's bench and model for both
eco-case: $(ECO_DESIGN)
	@mkdir -p $(ECO_TEST)/case $(BUILD)/sim
	@sed -E 's#^(tb|model)/#$(ECO_SRC)/\1/#' $(ECO_SRC)/tb/jrx_tb.f > $(ECO_TEST)/case/rtl_1.0.f
	@sed 's#^#$(ECO_SRC)/#' $(ECO_SRC)/tb/jrx_tb.f > $(ECO_TEST)/case/rtl_1.1.f
	@period=$$($(ECO_FIELD) clocks.0.period_ns); top=$$($(ECO_FIELD) bench.top); result=0; \
	 for rtl in 1.0 1.1; do \
	   $(call simulate,$(ECO_TEST)/case/rtl_$$rtl.f,$$top,$(ECO_CASE_ARGS) +period_ns=$$period,$(ECO_TEST)/case/rtl_$$rtl.log) || true; \
	 done; \
	 old=$(ECO_TEST)/case/rtl_1.0.log; new=$(ECO_TEST)/case/rtl_1.1.log; \
	 if [ "$$(tail -n 1 $$old)" = "BENCH FAIL" ] && grep -qF "$(ECO_CASE_LINE)" $$old; then \
	   echo "eco-case 1.0 RTL: FAIL, as expected"; grep -F "$(ECO_CASE_LINE)" $$old | head -n 1; \
	 else \
	   echo "eco-case 1.0 RTL: no failure on set 14 (log $$old)"; result=1; \
	 fi; \
	 if [ "$$(tail -n 1 $$new)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$new; then \
	   echo "eco-case patched RTL: PASS"; grep "ILAS end K=" $$new | sed 's/^\[[^]]*\] /  /'; \
	 else \
	   grep "BENCH ERROR" $$new | head -n 5; echo "eco-case patched RTL: FAIL (log $$new)"; result=1; \
	 fi; \
	 [ $$result -eq 0 ] && echo "eco-case: PASS" || { echo "eco-case: FAIL"; exit 1; }

endif

# Each step runs even after another fails, so that one landing shows every
# fault. Steps that need the placed design are not run without it.
CI_STEPS       := functional unit synth place check-placed equiv early check-floorplan eco-functional eco-case
CI_PLACED      := check-placed equiv early check-floorplan

ci:
	@mkdir -p $(BUILD)/ci; failed=""; \
	 for step in $(CI_STEPS); do \
	   start=$$(date +%s); \
	   if [[ " $$failed " == *" place "* && " $(CI_PLACED) " == *" $$step "* ]]; then \
	     result="FAIL (not run without placement)"; failed="$$failed $$step"; \
	   elif $(MAKE) --no-print-directory ci-$$step > $(BUILD)/ci/$$step.log 2>&1; then \
	     result=PASS; \
	   else \
	     tail -n 25 $(BUILD)/ci/$$step.log; result=FAIL; failed="$$failed $$step"; \
	   fi; \
	   echo "ci $$step: $$result, $$(( $$(date +%s) - start )) s, log $(BUILD)/ci/$$step.log"; \
	 done; \
	 [ -z "$$failed" ] || { echo "ci: failed:$$failed"; exit 1; }; \
	 echo "ci: PASS"

ci-functional:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

ci-eco-functional: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench

ci-eco-case: eco-case

ci-unit: unit
ci-synth: synth
ci-place: place
ci-check-placed: check-placed
ci-early: early
ci-check-floorplan: check-floorplan

ci-equiv:
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=$(PLACED_STAGE)

# build/ also holds the engineers' own work areas, which stay
clean:
	rm -rf $(STAMPS) $(SYNTH) $(FLOW) $(EQUIV) $(BUILD)/unit $(BUILD)/bench $(BUILD)/sim $(BUILD)/ci

FORCE:
