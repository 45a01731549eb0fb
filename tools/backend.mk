# =============================================================================
# backend.mk : hand-off views, GDS and layout pictures
# =============================================================================

# The stages from the clock tree to the finish run through the layout rule of
# the Makefile. The last of them also writes the hand-off views below.
FINISH_STAGE   := 10_finish
FINAL_VIEWS    := $(addprefix $(FLOW)/final.,odb def v spef)
FINAL_GDS      := $(FLOW)/final.gds
LAYOUT_PICTURE := doc/layout.png
PLACEMENT_PICTURE := doc/placement.png

PYTHON_EXE     ?= python3
KIT_LEFS       := $(KIT)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(KIT)/lef/fakeregfile_64x64.lef $(KIT)/lef/fakeram_256x64.lef
KIT_GDS        := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts route finish gds picture handoff

cts: $(FLOW)/6_cts.odb
route: $(FLOW)/8_drt.odb
finish: $(FINAL_VIEWS)
gds: $(FINAL_GDS)
picture: $(LAYOUT_PICTURE) $(PLACEMENT_PICTURE)

# sign-off reads the GDS beside the final DEF
layout: $(FINAL_GDS)

$(FINAL_VIEWS): $(FLOW)/$(FINISH_STAGE).odb
	@test -s $@ || { echo "finish: $(FINISH_STAGE) wrote no $@"; exit 1; }

# -----------------------------------------------------------------------------
# GDS (KLayout)
# -----------------------------------------------------------------------------
# The macros have no layout and stay empty cells, as black boxes
# $(call merge_gds,DEF,GDS,LOG)
define merge_gds
echo "gds: log $(3)"; \
rm -f $(2); \
$(PYTHON_EXE) scripts/gds_merge.py --def $(1) --tech $(KIT)/KLayout/asap7.lyt \
  $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --cells ,$(KIT_GDS)) \
  --black-box 'fake.*' --top astragal_jrx --output $(2) > $(3) 2>&1 \
  || { tail -n 20 $(3); exit 1; }; \
tail -n 1 $(3)
endef

$(FINAL_GDS): $(FLOW)/final.def scripts/gds_merge.py
	@$(call merge_gds,$<,$@,$(FLOW)/gds_merge.log)

# -----------------------------------------------------------------------------
# Layout picture (OpenROAD)
# -----------------------------------------------------------------------------
$(LAYOUT_PICTURE): $(FLOW)/final.def scripts/layout_picture.tcl
	@QT_QPA_PLATFORM=offscreen JRX_ROOT=$(CURDIR) JRX_BUILD=$(CURDIR)/$(FLOW) \
	  JRX_DEF=$(abspath $<) JRX_PICTURE=$(abspath $@) \
	  openroad -gui -no_init -exit scripts/layout_picture.tcl > $(FLOW)/layout_picture.log 2>&1 \
	  || { tail -n 20 $(FLOW)/layout_picture.log; exit 1; }
	@tail -n 1 $(FLOW)/layout_picture.log

# -----------------------------------------------------------------------------
# Placement picture (OpenROAD, then KLayout)
# -----------------------------------------------------------------------------
# OpenROAD sorts the placed cells of the final DEF into units, and KLayout
# draws them with the macros, the pin groups and a legend
PICTURE        := $(BUILD)/picture
PLACEMENT_UNITS := $(PICTURE)/placement_units.csv

$(PLACEMENT_UNITS): $(FLOW)/final.def scripts/placement_units.tcl
	@mkdir -p $(PICTURE)
	@rm -f $@
	@JRX_ROOT=$(CURDIR) JRX_BUILD=$(CURDIR)/$(FLOW) JRX_DEF=$(abspath $<) JRX_TABLE=$(abspath $@) \
	  openroad -no_init -exit scripts/placement_units.tcl > $(PICTURE)/placement_units.log 2>&1 \
	  || { tail -n 20 $(PICTURE)/placement_units.log; exit 1; }
	@test -s $@ || { echo "picture: no $@ written, log $(PICTURE)/placement_units.log"; exit 1; }
	@grep -E '^cells:' $(PICTURE)/placement_units.log

$(PLACEMENT_PICTURE): $(PLACEMENT_UNITS) scripts/placement_picture.py
	@commit='$(LAYOUT_COMMIT)'; [ -n "$$commit" ] || { echo "picture: no layout commit"; exit 1; }; \
	 $(PYTHON_EXE) scripts/placement_picture.py --table $< --output $@ --label "commit $${commit:0:7}$${commit:40}" \
	   > $(PICTURE)/placement_picture.log 2>&1 || { tail -n 20 $(PICTURE)/placement_picture.log; exit 1; }
	@cat $(PICTURE)/placement_picture.log

# -----------------------------------------------------------------------------
# Hand-off views (laypnr), one session each
# -----------------------------------------------------------------------------
HANDOFF        := $(BUILD)/handoff
HANDOFF_CORNERS := SS FF
HANDOFF_MODES  := func shift
HANDOFF_FILES  := $(addprefix $(HANDOFF)/astragal_jrx,.gds .v .spef .lef $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) \
                    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))
VIEWS_SDC      := $(FLOW)/final_views.sdc
HANDOFF_INPUTS := $(FLOW)/final.odb $(FLOW)/final.spef scripts/handoff_views.tcl flow/settings.tcl

handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

# $(call handoff_session,VIEW,OUTPUT)
define handoff_session
@mkdir -p $(HANDOFF)
@rm -f $(2)
@JRX_ROOT=$(CURDIR) JRX_BUILD=$(CURDIR)/$(FLOW) JRX_VIEW=$(1) JRX_OUTPUT=$(abspath $(2)) JRX_SDC=$(abspath $(VIEWS_SDC)) \
  laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(HANDOFF)/$(1).log scripts/handoff_views.tcl > /dev/null \
  || { tail -n 20 $(HANDOFF)/$(1).log; exit 1; }
@test -s $(2) || { echo "handoff: no $(2) written, log $(HANDOFF)/$(1).log"; exit 1; }
@$(call handoff_header,$(2))
endef

# The first line that laypnr writes names it and its build. The committed
# copies in views/ take the project's own line instead, so that they equal a
# fresh build and name no tool outside tools/.
HANDOFF_NOTE   := generated by make handoff (scripts/handoff_views.tcl) from the layout whose commit views/README.rst names

# $(call handoff_header,FILE)
define handoff_header
head -n 1 $(1) | grep -Eq '^(#|/\*) generated-by: laypnr ' || { echo "handoff: unexpected first line in $(1)"; exit 1; }; case $(1) in *.lib) sed -i '1s|.*|/* $(HANDOFF_NOTE) */|' $(1) ;; *) sed -i '1s|.*|# $(HANDOFF_NOTE)|' $(1) ;; esac
endef

$(HANDOFF)/astragal_jrx.gds: $(FINAL_GDS)
	@mkdir -p $(HANDOFF); cp $< $@

$(HANDOFF)/astragal_jrx.v $(HANDOFF)/astragal_jrx.spef: $(HANDOFF)/astragal_jrx.%: $(FLOW)/final.%
	@mkdir -p $(HANDOFF); cp $< $@

$(HANDOFF)/astragal_jrx.lef: $(HANDOFF_INPUTS)
	$(call handoff_session,lef,$@)

$(HANDOFF)/astragal_jrx_%.sdc: $(HANDOFF_INPUTS) $(CONSTRAINTS)
	$(call handoff_session,$*,$@)

# The timing views drop the driving cells, which name the slow library
$(VIEWS_SDC): $(HANDOFF)/astragal_jrx_func.sdc
	@grep -q '^set_driving_cell' $< || { echo "handoff: no set_driving_cell in $<"; exit 1; }
	@sed '/^set_driving_cell/d' $< > $@

$(HANDOFF)/astragal_jrx_%.lib: $(VIEWS_SDC) $(HANDOFF_INPUTS)
	$(call handoff_session,$*,$@)

# -----------------------------------------------------------------------------
# Committed hand-off views
# -----------------------------------------------------------------------------
# views/ keeps the abstract, the constraints of both modes and the timing
# views of the released layout. Sign-off compares each with the one just
# built ([[rebuilt]]). Netlist, SPEF and GDS stay in build/handoff only.
VIEWS_DIR      := views
VIEW_FILES     := astragal_jrx.lef $(foreach mode,$(HANDOFF_MODES),astragal_jrx_$(mode).sdc) \
                  $(foreach corner,$(HANDOFF_CORNERS),astragal_jrx_$(corner).lib)

.PHONY: views
views: $(addprefix $(HANDOFF)/,$(VIEW_FILES))
	@mkdir -p $(VIEWS_DIR)
	@cp $^ $(VIEWS_DIR)/
	@echo "views: copied $(words $^) views from the layout of $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo '-dirty'); record that commit in $(VIEWS_DIR)/README.rst"
