# =============================================================================
# handoff.mk : views for the modem integration and their checks
# =============================================================================
# Included by the top-level Makefile after its stage rules.

RUN_NAME         ?= unrecorded
HANDOFF_DIR      ?= $(FLOW_DIR)/handoff
HANDOFF_WORK     ?= $(FLOW_DIR)/handoff_work
HANDOFF_CHECK    ?= $(FLOW_DIR)/handoff_check

# The layout that the views come from: the final stage's, or another of the same files
# (the ECO's) with a signature of its own
HANDOFF_DB       ?= $(FINAL_DB)
HANDOFF_GDS      ?= $(FINAL_GDS)
HANDOFF_SOURCE   ?= $(FINAL_DIR)
HANDOFF_STEM     ?= handoff
HANDOFF_LAYOUT    = FINAL_DB=$(HANDOFF_DB) FINAL_DIR=$(HANDOFF_SOURCE)

# The views name the cell HANDOFF_CELL. A derivative gives its own name, so that both
# products can sit in one library, while its layout and sign-off keep DESIGN_TOP.
HANDOFF_CELL     ?= $(DESIGN_TOP)
HANDOFF_RTL_TOP  ?= rtl/$(DESIGN_TOP).sv
HANDOFF_MODES    ?= func func_1ghz shift
HANDOFF_CORNERS  := ss ff
CORNER_NAME_ss   := slow
CORNER_NAME_ff   := fast
DIE_SIZE         ?= 180.954 130.14

# Each mode's SDC. Mode func_1ghz is mode func of the 1 GHz speed grade.
SOURCE_SDC_func       := $(GRADE_SDC_900MHZ)
SOURCE_SDC_func_1ghz  := $(GRADE_SDC_1GHZ)
SOURCE_SDC_shift      := $(SDC_SHIFT)

# Ports bounded with set_max_delay -ignore_clock_latency in each mode's SDC
LATENCY_FREE_func      := rst_core_n scan_in* scan_out*
LATENCY_FREE_func_1ghz := $(LATENCY_FREE_func)
LATENCY_FREE_shift     := rst_core_n s_axis_* drs_* tim_* m_axis_*

# A view is named MODE_CORNER
view_corner       = $(lastword $(subst _, ,$(1)))
view_mode         = $(patsubst %_$(call view_corner,$(1)),%,$(1))

# Largest gap allowed between a view's port slack and the layout's, in ps
VIEW_TOLERANCE   := 2

HANDOFF_VIEWS    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_FILES    := $(addprefix $(HANDOFF_DIR)/$(HANDOFF_CELL), .gds .lef .v _ss.spef _ff.spef) \
                    $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/$(HANDOFF_CELL)_$(view).sdc \
                                                    $(HANDOFF_DIR)/$(HANDOFF_CELL)_$(view).lib)

corner_libs       = $(if $(filter ss,$(1)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES)) $(MACRO_LIB_FILES)

.PHONY: handoff handoff-check views

handoff: $(HANDOFF_DIR)/MANIFEST
views:   handoff

# -----------------------------------------------------------------------------
# Signature
# -----------------------------------------------------------------------------
handoff_INPUTS   = $(HANDOFF_DB) $(HANDOFF_GDS) $(foreach mode,$(HANDOFF_MODES),$(SOURCE_SDC_$(mode))) \
                   flow/handoff_sdc.tcl flow/views.tcl \
                   flow/abstract.tcl scripts/rename_cell.py scripts/rename_gds.py
handoff_SETTINGS = SLOW_LIB_FILES FAST_LIB_FILES MACRO_LIB_FILES HANDOFF_CELL HANDOFF_MODES
handoff_VERSION  = $(PNR_VERSION)

# The ECO's and the derivative's views sign the same inputs under a stem of their own
ifneq ($(HANDOFF_STEM),handoff)
$(HANDOFF_STEM)_INPUTS   = $(handoff_INPUTS)
$(HANDOFF_STEM)_SETTINGS = $(handoff_SETTINGS)
$(HANDOFF_STEM)_VERSION  = $(handoff_VERSION)
endif

$(FLOW_DIR)/$(HANDOFF_STEM).sig: $(HANDOFF_DB) $(HANDOFF_GDS)

# -----------------------------------------------------------------------------
# Copies of the final layout
# -----------------------------------------------------------------------------
# Each copy takes the cell name: the GDS top cell, the netlist module and the SPEF
# design. Under the layout's own name the files are copied byte for byte.
$(HANDOFF_WORK)/started: $(FLOW_DIR)/$(HANDOFF_STEM).sig
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK) && mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@touch $@

$(HANDOFF_DIR)/$(HANDOFF_CELL).gds: $(HANDOFF_WORK)/started
	$(GDS_TOOL) scripts/rename_gds.py $(HANDOFF_GDS) $@ $(DESIGN_TOP) $(HANDOFF_CELL)

$(HANDOFF_DIR)/$(HANDOFF_CELL).v: $(HANDOFF_WORK)/started
	python3 scripts/rename_cell.py verilog $(HANDOFF_SOURCE)/$(DESIGN_TOP).v $@ $(DESIGN_TOP) $(HANDOFF_CELL)

$(HANDOFF_DIR)/$(HANDOFF_CELL)_%.spef: $(HANDOFF_WORK)/started
	python3 scripts/rename_cell.py spef $(HANDOFF_SOURCE)/$(DESIGN_TOP).$(CORNER_NAME_$*).spef $@ \
	    $(DESIGN_TOP) $(HANDOFF_CELL)

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
$(HANDOFF_DIR)/$(HANDOFF_CELL).lef: $(HANDOFF_WORK)/started
	$(HANDOFF_LAYOUT) ABSTRACT_LEF=$@ ABSTRACT_CELL=$(HANDOFF_CELL) $(PNR_RUN) -log $(HANDOFF_WORK)/abstract.log flow/abstract.tcl > /dev/null \
	    || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	@grep -h "^Abstract:" $(HANDOFF_WORK)/abstract.log

# -----------------------------------------------------------------------------
# SDC and Liberty of each mode and corner
# -----------------------------------------------------------------------------
# Each SDC resolves the port budgets on the layout with one corner loaded, as sign-off
# does, since the reference pin and its latency differ between the corners.
$(HANDOFF_DIR)/$(HANDOFF_CELL)_%.sdc: $(HANDOFF_WORK)/started
	HANDOFF_MODE=$(call view_mode,$*) HANDOFF_CORNER=$(CORNER_NAME_$(call view_corner,$*)) \
	HANDOFF_SOURCE_SDC=$(SOURCE_SDC_$(call view_mode,$*)) HANDOFF_SDC=$@ $(HANDOFF_LAYOUT) \
	    $(PNR_RUN) -log $(HANDOFF_WORK)/$*_sdc.log flow/handoff_sdc.tcl > /dev/null \
	    || { tail -20 $(HANDOFF_WORK)/$*_sdc.log; exit 1; }
	@grep -h "^Reference:" $(HANDOFF_WORK)/$*_sdc.log

# Each view is written in a session with one corner loaded, or the fast view takes the
# slow clock-to-output, and from the SDC without its driving cells, which would add the
# port driver's delay to every arc.
$(HANDOFF_DIR)/$(HANDOFF_CELL)_%.lib: $(HANDOFF_DIR)/$(HANDOFF_CELL)_%.sdc
	grep -v "^set_driving_cell" $< > $(HANDOFF_WORK)/$*_view.sdc
	VIEW_CORNER=$(CORNER_NAME_$(call view_corner,$*)) VIEW_SDC=$(HANDOFF_WORK)/$*_view.sdc \
	VIEW_CELL=$(HANDOFF_CELL) VIEW_LIBRARY=$(HANDOFF_CELL)_$* VIEW_FILE=$@ $(HANDOFF_LAYOUT) \
	    $(PNR_RUN) -log $(HANDOFF_WORK)/$*_view.log flow/views.tcl > /dev/null \
	    || { tail -20 $(HANDOFF_WORK)/$*_view.log; exit 1; }

# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES)
	@{ echo "# $(HANDOFF_CELL) hand-off views"; \
	   echo "run     $(RUN_NAME)"; \
	   echo "commit  $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo ', work tree modified')"; \
	   echo "layout  $(HANDOFF_DB)"; \
	   echo ""; \
	   for file in $(sort $(notdir $^)); do \
	       printf '%-30s %12s  %s\n' $$file $$(stat -c %s $(HANDOFF_DIR)/$$file) \
	           $$(sha256sum $(HANDOFF_DIR)/$$file | cut -d' ' -f1); \
	   done; } > $@.new
	@mv $@.new $@
	@cat $@

# -----------------------------------------------------------------------------
# Checks of the views
# -----------------------------------------------------------------------------
# Every view is read by the timer and the abstract by the placer; each Liberty view must
# give the layout's port slacks at its corner, and every view must carry the cell name.
# A spoiled copy of each must fail.
CHECK_VIEW_ENV = DESIGN_TOP=$(DESIGN_TOP) CHECK_CELL=$(HANDOFF_CELL) CHECK_RTL_TOP=$(HANDOFF_RTL_TOP)

handoff-check: $(HANDOFF_CHECK)/views.pass $(HANDOFF_CHECK)/spoiled.fail

# The abstract must stay that of release 1.1, pin by pin and shape by shape. The table is
# written from that release's LEF by scripts/abstract_table.py. A derivative with its own
# outline has a table of its own, and its pins must still keep the order of release 1.1
# along each edge.
ABSTRACT_REFERENCE ?= flow/abstract_1.1.tsv
PIN_PLAN           := flow/abstract_1.1.tsv
CHECK_LEF_ENV       = CHECK_DIE="$(DIE_SIZE)" CHECK_LEF_REFERENCE=$(ABSTRACT_REFERENCE) \
                      CHECK_PIN_PLAN=$(PIN_PLAN) $(CHECK_VIEW_ENV)

$(HANDOFF_CHECK)/lef.pass: $(HANDOFF_DIR)/MANIFEST scripts/check_views.tcl $(ABSTRACT_REFERENCE) $(PIN_PLAN)
	@mkdir -p $(@D)
	CHECK_STEP=lef CHECK_LEF=$(HANDOFF_DIR)/$(HANDOFF_CELL).lef $(CHECK_LEF_ENV) \
	    $(PLACER_RUN) scripts/check_views.tcl > $(@D)/lef.log 2>&1 || { grep "^FAIL" $(@D)/lef.log; exit 1; }
	@grep "^LEF abstract:" $(@D)/lef.log
	@touch $@

# The views are read one a session, because the timer takes views of one cell read
# together as corners of each other.
$(HANDOFF_CHECK)/liberty.pass: $(HANDOFF_DIR)/MANIFEST scripts/check_views.tcl
	@mkdir -p $(@D)
	@for view in $(HANDOFF_VIEWS); do \
	    for tool in timer placer; do \
	        run=$$([ $$tool = timer ] && echo '$(TIMER_RUN)' || echo '$(PLACER_RUN)'); \
	        CHECK_STEP=liberty CHECK_LIBERTY=$(HANDOFF_DIR)/$(HANDOFF_CELL)_$$view.lib $(CHECK_VIEW_ENV) \
	            $$run scripts/check_views.tcl > $(@D)/liberty_$${view}_$$tool.log 2>&1 \
	            || { grep "^FAIL" $(@D)/liberty_$${view}_$$tool.log; exit 1; }; \
	        grep -h "^liberty views" $(@D)/liberty_$${view}_$$tool.log | sed "s/^/$$view, /"; \
	    done; \
	done
	@touch $@

# The netlist is linked under the cell name, and the GDS and both SPEF files are read for
# their top cell and design name.
check_names = CHECK_STEP=names CHECK_NETLIST=$(1).v CHECK_GDS=$(1).gds CHECK_SPEF="$(2)" \
              CHECK_CELL_LIBERTY="$(call corner_libs,ss)" $(CHECK_VIEW_ENV) $(TIMER_RUN) scripts/check_views.tcl

$(HANDOFF_CHECK)/names.pass: $(HANDOFF_DIR)/MANIFEST scripts/check_views.tcl
	@mkdir -p $(@D)
	$(call check_names,$(HANDOFF_DIR)/$(HANDOFF_CELL),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_CELL)_$(corner).spef)) \
	    > $(@D)/names.log 2>&1 || { grep "^FAIL" $(@D)/names.log; exit 1; }
	@grep -h "^names" $(@D)/names.log
	@touch $@

# The layout's own port timing comes from the router on the final database, which the
# timer does not read.
.SECONDARY: $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_CHECK)/$(view)/layout.slack)

$(HANDOFF_CHECK)/%/layout.slack: $(HANDOFF_DIR)/MANIFEST scripts/check_views.tcl
	@mkdir -p $(@D)
	CHECK_STEP=layout CHECK_OUT=$(@D) CHECK_SDC=$(HANDOFF_DIR)/$(HANDOFF_CELL)_$*.sdc \
	CHECK_CELL_LIBERTY="$(call corner_libs,$(call view_corner,$*))" \
	CHECK_DB=$(HANDOFF_DB) CHECK_SPEF=$(HANDOFF_DIR)/$(HANDOFF_CELL)_$(call view_corner,$*).spef $(CHECK_VIEW_ENV) \
	    $(PNR_RUN) scripts/check_views.tcl > $(@D)/layout.log 2>&1 || { grep "^FAIL\|Error" $(@D)/layout.log; exit 1; }

# $(call check_model,VIEW,LIBERTY,FOLDER)
check_model = CHECK_STEP=model CHECK_OUT=$(3) CHECK_LIBERTY=$(2) CHECK_SDC=$(HANDOFF_DIR)/$(HANDOFF_CELL)_$(1).sdc \
              CHECK_CELL_LIBERTY="$(call corner_libs,$(call view_corner,$(1)))" \
              CHECK_LATENCY_FREE="$(LATENCY_FREE_$(call view_mode,$(1)))" \
              CHECK_TOLERANCE=$(VIEW_TOLERANCE) $(CHECK_VIEW_ENV) $(TIMER_RUN) scripts/check_views.tcl

$(HANDOFF_CHECK)/%/model.pass: $(HANDOFF_CHECK)/%/layout.slack
	$(call check_model,$*,$(HANDOFF_DIR)/$(HANDOFF_CELL)_$*.lib,$(@D)) > $(@D)/model.log 2>&1 \
	    || { grep "^FAIL\|Error" $(@D)/model.log; exit 1; }
	@grep -h "^PASS.*within\|^NOTE" $(@D)/model.log
	@touch $@

$(HANDOFF_CHECK)/views.pass: $(HANDOFF_CHECK)/lef.pass $(HANDOFF_CHECK)/liberty.pass $(HANDOFF_CHECK)/names.pass \
                             $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_CHECK)/$(view)/model.pass)
	@echo "hand-off views of run $(RUN_NAME): every check passed"
	@touch $@

# Spoiled copies: a LEF with another SIZE, without m_axis_tvalid, with s_axis_tlast one
# track north on its edge and with drs_tdata[0] and drs_tdata[1] swapped, a Liberty view
# without s_axis_tvalid, and one whose setup of s_axis_tvalid is 25 ps longer. The
# netlist, GDS, SPEF, LEF and a Liberty view are also copied under the other product's
# cell name, the likeliest wrong one.
SPOILED_DIR  := $(HANDOFF_CHECK)/spoiled
SPOILED_CELL := $(if $(filter $(DESIGN_TOP),$(HANDOFF_CELL)),$(DESIGN_TOP)_l2,$(DESIGN_TOP))
SPOILED_NAME := $(SPOILED_DIR)/wrong_cell

$(HANDOFF_CHECK)/spoiled.fail: $(HANDOFF_CHECK)/views.pass scripts/spoil_views.py $(ABSTRACT_REFERENCE) $(PIN_PLAN)
	@rm -rf $(SPOILED_DIR) && mkdir -p $(SPOILED_DIR)
	python3 scripts/spoil_views.py --lef $(HANDOFF_DIR)/$(HANDOFF_CELL).lef \
	    --liberty $(HANDOFF_DIR)/$(HANDOFF_CELL)_func_ss.lib --cell $(HANDOFF_CELL) --wrong-cell $(SPOILED_CELL) \
	    --out $(SPOILED_DIR)
	python3 scripts/rename_cell.py verilog $(HANDOFF_DIR)/$(HANDOFF_CELL).v $(SPOILED_NAME).v \
	    $(HANDOFF_CELL) $(SPOILED_CELL)
	python3 scripts/rename_cell.py spef $(HANDOFF_DIR)/$(HANDOFF_CELL)_ss.spef $(SPOILED_NAME).spef \
	    $(HANDOFF_CELL) $(SPOILED_CELL)
	$(GDS_TOOL) scripts/rename_gds.py $(HANDOFF_DIR)/$(HANDOFF_CELL).gds $(SPOILED_NAME).gds \
	    $(HANDOFF_CELL) $(SPOILED_CELL)
	! CHECK_STEP=lef CHECK_LEF=$(SPOILED_DIR)/$(HANDOFF_CELL).lef $(CHECK_LEF_ENV) \
	    $(PLACER_RUN) scripts/check_views.tcl > $(SPOILED_DIR)/lef.log 2>&1
	! CHECK_STEP=liberty CHECK_LIBERTY=$(SPOILED_DIR)/missing_port.lib $(CHECK_VIEW_ENV) \
	    $(TIMER_RUN) scripts/check_views.tcl > $(SPOILED_DIR)/liberty.log 2>&1
	cp $(HANDOFF_CHECK)/func_ss/layout.slack $(SPOILED_DIR)
	! $(call check_model,func_ss,$(SPOILED_DIR)/late_setup.lib,$(SPOILED_DIR)) > $(SPOILED_DIR)/model.log 2>&1
	! $(call check_names,$(SPOILED_NAME),$(SPOILED_NAME).spef) > $(SPOILED_DIR)/names.log 2>&1
	! CHECK_STEP=lef CHECK_LEF=$(SPOILED_NAME).lef $(CHECK_LEF_ENV) \
	    $(PLACER_RUN) scripts/check_views.tcl > $(SPOILED_NAME)_lef.log 2>&1
	! CHECK_STEP=liberty CHECK_LIBERTY=$(SPOILED_NAME).lib $(CHECK_VIEW_ENV) \
	    $(TIMER_RUN) scripts/check_views.tcl > $(SPOILED_NAME)_liberty.log 2>&1
	@grep "^FAIL LEF size" $(SPOILED_DIR)/lef.log
	@grep "^FAIL LEF: every RTL port present.*m_axis_tvalid" $(SPOILED_DIR)/lef.log
	@grep "^FAIL LEF: every pin shape as in .*s_axis_tlast lost" $(SPOILED_DIR)/lef.log
	@grep "^FAIL LEF: pin order along each edge as in .*drs_tdata\[1\]" $(SPOILED_DIR)/lef.log
	@grep "^FAIL .*every RTL port present.*s_axis_tvalid" $(SPOILED_DIR)/liberty.log
	@grep "^FAIL .*within.*s_axis_tvalid setup" $(SPOILED_DIR)/model.log
	@grep "^FAIL .*\.v: one module, $(HANDOFF_CELL)" $(SPOILED_DIR)/names.log
	@grep "^FAIL .*\.gds: one top cell, $(HANDOFF_CELL)" $(SPOILED_DIR)/names.log
	@grep "^FAIL .*\.spef: design $(HANDOFF_CELL)" $(SPOILED_DIR)/names.log
	@grep "^FAIL LEF: one macro, $(HANDOFF_CELL)" $(SPOILED_NAME)_lef.log
	@grep "^FAIL .*: cell $(HANDOFF_CELL) in library" $(SPOILED_NAME)_liberty.log
	@touch $@

# -----------------------------------------------------------------------------
# Figures of the integration datasheet
# -----------------------------------------------------------------------------
.PHONY: handoff-figures

handoff-figures: $(HANDOFF_DIR)/MANIFEST
	@mkdir -p $(HANDOFF_CHECK)
	@for corner in $(HANDOFF_CORNERS); do \
	    FIGURE_CORNER=$$corner FIGURE_LIBERTY="$$([ $$corner = ss ] && echo '$(call corner_libs,ss)' || echo '$(call corner_libs,ff)')" \
	    FIGURE_NETLIST=$(HANDOFF_DIR)/$(HANDOFF_CELL).v FIGURE_SPEF=$(HANDOFF_DIR)/$(HANDOFF_CELL)_$$corner.spef \
	    FIGURE_SDC=$(HANDOFF_DIR)/$(HANDOFF_CELL)_func_$$corner.sdc FIGURE_LEF=$(HANDOFF_DIR)/$(HANDOFF_CELL).lef \
	    FIGURE_VIEW=$(HANDOFF_DIR)/$(HANDOFF_CELL)_func_$$corner.lib \
	    DESIGN_TOP=$(HANDOFF_CELL) $(TIMER_RUN) scripts/handoff_figures.tcl > $(HANDOFF_CHECK)/figures_$$corner.log 2>&1 \
	        || { grep "FAIL\|Error" $(HANDOFF_CHECK)/figures_$$corner.log; exit 1; }; \
	    grep -h "^Clock" $(HANDOFF_CHECK)/figures_$$corner.log; \
	done
	@grep -h "^Pin" $(HANDOFF_CHECK)/figures_ss.log
