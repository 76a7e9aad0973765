# =============================================================================
# eco.mk : metal-only functional ECO on the base layout
# =============================================================================
# The locked tree stays as it is. Its patches are applied to a copy under build/eco/src,
# whose RTL is synthesized for the equivalence check and whose generator writes the case
# that gains the new occasions. The ECO script then reconnects spare cells on the base's
# final database, and only the ECO's nets are routed again.

ECO_DIR        := build/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_LAYOUT     := $(ECO_DIR)/layout
ECO_FLOW_DIR   := $(ECO_DIR)/flow
ECO_PATCHES    := eco/tlast_rtl.patch eco/tlast_model.patch eco/tlast_cases.patch eco/tlast_doc.patch
ECO_TREE       := rtl tb tests model doc
ECO_CASE       := close_occasions
ECO_RTL_FILES  := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_NETLIST    := $(ECO_FLOW_DIR)/synth/$(DESIGN_TOP).v
ECO_DEF        := $(ECO_LAYOUT)/$(DESIGN_TOP).def
ECO_GDS        := $(ECO_LAYOUT)/$(DESIGN_TOP).gds

.PHONY: eco eco-src eco-synth eco-equivalence
eco:             $(ECO_GDS) $(ECO_LAYOUT)/timing/timing.rpt $(ECO_DIR)/equivalence/eco.pass $(ECO_DIR)/eco.png
eco-src:         $(ECO_SRC)/applied
eco-synth:       $(ECO_NETLIST)
eco-equivalence: $(ECO_DIR)/equivalence/eco.pass

eco_src_INPUTS        = $(ECO_PATCHES) $(shell git ls-files $(ECO_TREE))
eco_src_SETTINGS      = ECO_TREE ECO_CASE
eco_src_VERSION       = python3 --version

eco_layout_INPUTS     = $(FINAL_DB) eco/eco.tcl eco/route_nets.tcl eco/splice_def.py eco/netlist.tcl
eco_layout_SETTINGS   = ROUTING_LAYERS TECH_LEF SC_LEFS MACRO_LEFS TAP_CELL FILL_CELLS
eco_layout_VERSION    = $(PNR_VERSION)

eco_timing_INPUTS     = $(FINAL_DB) $(FINAL_DEF) $(ECO_DEF) eco/timing.tcl flow/extract.tcl flow/parasitics.tcl \
                        flow/load.tcl flow/report_timing.tcl $(SDC_FUNC) $(SDC_SHIFT) $(TIMER_HOOK)
eco_timing_SETTINGS   = FAST_LIB_FILES TECH_LEF SC_LEFS MACRO_LEFS
eco_timing_VERSION    = $(PNR_VERSION)

eco_gds_INPUTS        = $(ECO_DEF) flow/gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
                        $(CELL_GDS_FILES)
eco_gds_SETTINGS      = GDS_ALLOW_EMPTY
eco_gds_VERSION       = $(GDS_VERSION)

$(FLOW_DIR)/eco_layout.sig: $(FINAL_DB)
$(FLOW_DIR)/eco_timing.sig: $(FINAL_DB) $(ECO_DEF)
$(FLOW_DIR)/eco_gds.sig:    $(ECO_DEF)

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------
$(ECO_SRC)/applied: $(FLOW_DIR)/eco_src.sig
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r --parents $(shell git ls-files $(ECO_TREE)) $(ECO_SRC)/ && echo "eco: copy of $(ECO_TREE) in $(ECO_SRC)"
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch; done
	cd $(ECO_SRC) && python3 tests/cases/generate.py $(ECO_CASE)
	@touch $@

# -----------------------------------------------------------------------------
# Patched netlist
# -----------------------------------------------------------------------------
# The patched RTL goes through the flow's own synthesis stage, in a folder of its own.
# That make's synthesis rule names the same netlist, so this rule stays out of it.
ifneq ($(FLOW_DIR),$(ECO_FLOW_DIR))
$(ECO_NETLIST): $(ECO_SRC)/applied
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) RTL_FILES="$(ECO_RTL_FILES)" synth
endif

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# The ECO script writes the patched DEF and the nets whose pins changed. Those nets are
# routed with every other net held, and their wiring is spliced into the patched DEF.
$(ECO_DEF): $(FLOW_DIR)/eco_layout.sig
	@rm -rf $(ECO_LAYOUT) && mkdir -p $(ECO_LAYOUT)
	STAGE_DIR=$(ECO_LAYOUT) STAGE_INPUT=$(FINAL_DB) \
	    $(PNR_RUN) -log $(ECO_LAYOUT)/eco.log eco/eco.tcl > /dev/null \
	    || { tail -20 $(ECO_LAYOUT)/eco.log; exit 1; }
	@grep -h "^ECO:" $(ECO_LAYOUT)/eco.log
	STAGE_DIR=$(ECO_LAYOUT)/route STAGE_INPUT=$(ECO_LAYOUT)/patched.def ECO_NETS=$(ECO_LAYOUT)/nets.txt \
	    $(PNR_RUN) -log $(ECO_LAYOUT)/route.log eco/route_nets.tcl > /dev/null \
	    || { tail -20 $(ECO_LAYOUT)/route.log; exit 1; }
	@grep -h "^ECO:" $(ECO_LAYOUT)/route.log
	python3 eco/splice_def.py $(ECO_LAYOUT)/patched.def $(ECO_LAYOUT)/route/routed.def \
	    $(ECO_LAYOUT)/nets.txt $@
	NETLIST_DEF=$@ NETLIST_OUT=$(ECO_LAYOUT)/$(DESIGN_TOP).v \
	    $(PNR_RUN) -log $(ECO_LAYOUT)/netlist.log eco/netlist.tcl > /dev/null \
	    || { tail -5 $(ECO_LAYOUT)/netlist.log; exit 1; }

$(ECO_LAYOUT)/$(DESIGN_TOP).v $(ECO_LAYOUT)/patched.odb $(ECO_LAYOUT)/nets.txt: $(ECO_DEF)

# -----------------------------------------------------------------------------
# Timing against the base, and equivalence with the patched RTL
# -----------------------------------------------------------------------------
# The base and the ECO are timed alike, on OpenROAD's extraction of their DEFs, and every
# endpoint whose slack moved is listed.
$(ECO_LAYOUT)/timing/timing.rpt: $(FLOW_DIR)/eco_timing.sig
	@rm -rf $(ECO_DIR)/base_timing $(@D) && mkdir -p $(ECO_DIR)/base_timing $(@D)
	STAGE_DIR=$(ECO_DIR)/base_timing STAGE_INPUT=$(FINAL_DB) TIMING_DEF=$(FINAL_DEF) ECO_NETS=/dev/null \
	    $(PNR_RUN) -log $(ECO_DIR)/base_timing/timing.log eco/timing.tcl > /dev/null \
	    || { tail -20 $(ECO_DIR)/base_timing/timing.log; exit 1; }
	STAGE_DIR=$(@D) STAGE_INPUT=$(ECO_LAYOUT)/patched.odb TIMING_DEF=$(ECO_DEF) ECO_NETS=$(ECO_LAYOUT)/nets.txt \
	    BASE_ENDPOINTS=$(ECO_DIR)/base_timing/endpoints.tsv \
	    $(PNR_RUN) -log $(@D)/timing.log eco/timing.tcl > /dev/null || { tail -20 $(@D)/timing.log; exit 1; }
	@cat $@

$(ECO_DIR)/equivalence/eco.pass: $(ECO_LAYOUT)/$(DESIGN_TOP).v $(ECO_NETLIST)
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_FLOW_DIR)/synth \
	    $(EQUIV_RUN) $(ECO_LAYOUT)/$(DESIGN_TOP).v $(ECO_DIR)/equivalence/eco
	@touch $@

$(ECO_GDS): $(FLOW_DIR)/eco_gds.sig
	$(GDS_RUN) $(ECO_DEF) $@ > $(ECO_LAYOUT)/gds.log 2>&1 || { tail -5 $(ECO_LAYOUT)/gds.log; exit 1; }
	@grep -h "^GDS:" $(ECO_LAYOUT)/gds.log

$(ECO_DIR)/eco.png: $(ECO_DEF) flow/image.tcl
	IMAGE_DEF=$(ECO_DEF) IMAGE_FILE=$@ IMAGE_RESOLUTION=0.12 $(VIEWER_RUN) flow/image.tcl \
	    > $(ECO_DIR)/image.log 2>&1 || { tail -5 $(ECO_DIR)/image.log; exit 1; }

# -----------------------------------------------------------------------------
# Own checks of the ECO layout
# -----------------------------------------------------------------------------
# The base's own checks, on the patched RTL and netlists and the ECO's database and
# extraction. The spare check judges the base's provision and is left out here, because
# the ECO has used some of it; the spoiled copies were judged on the base.
ECO_CHECK_VARS = LIB_DIR=$(PLATFORM_DIR)/lib/NLDM \
                 CHECKS_DIR=$(ECO_DIR)/checks \
                 SPARE_RUNS= \
                 CHECK_OUTLINE="$(CORE_OUTLINE)" \
                 CHECK_RTL_FILES="$(ECO_RTL_FILES)" \
                 CHECK_SYNTH_NETLIST=$(ECO_NETLIST) \
                 CHECK_SCAN_NETLIST=$(ECO_LAYOUT)/$(DESIGN_TOP).v \
                 CHECK_DB=$(ECO_LAYOUT)/patched.odb \
                 CHECK_SPEF_slow=$(ECO_LAYOUT)/timing/$(DESIGN_TOP).spef \
                 CHECK_SPEF_typical=$(ECO_LAYOUT)/timing/$(DESIGN_TOP).spef \
                 CHECK_SPEF_fast=$(ECO_LAYOUT)/timing/$(DESIGN_TOP).spef

.PHONY: eco-checks
eco-checks: $(ECO_LAYOUT)/timing/timing.rpt $(ECO_NETLIST)
	$(MAKE) -f tools/checks.mk $(ECO_CHECK_VARS) checks

# -----------------------------------------------------------------------------
# The defect on the base
# -----------------------------------------------------------------------------
# The base's RTL, synthesized and final netlists run the ECO's case, which must fail on
# the late reports of the new occasions. The sign-off's bench and gate-level simulation
# run it, and every late report is listed.
ECO_DEFECT_DIR := $(ECO_DIR)/defect

.PHONY: eco-defect
eco-defect: $(ECO_SRC)/applied $(FINAL_GDS) $(SYNTH_NETLIST)
	python3 scripts/eco_configs.py --defect $(ECO_DEFECT_DIR)
	! $(SIGNOFF_TOOL) run $(ECO_DEFECT_DIR)/siaya_cot_defect.toml -j $(THREADS) --only bench,gatesim \
	    --out $(ECO_DEFECT_DIR)/run > $(ECO_DEFECT_DIR)/run.log 2>&1
	grep -q "^FAIL  bench" $(ECO_DEFECT_DIR)/run.log
	grep -q "^FAIL  gatesim" $(ECO_DEFECT_DIR)/run.log
	@for log in $(ECO_DEFECT_DIR)/run/bench/run.*.log $(ECO_DEFECT_DIR)/run/gatesim/*/run.*.seed1.log; do \
	    echo "$$log:"; grep "report latency" $$log || { echo "no late report in $$log"; exit 1; }; \
	done

# -----------------------------------------------------------------------------
# Hand-off views of the ECO layout
# -----------------------------------------------------------------------------
# The ECO layout is the one that ships. Its views are built and checked by the rules of
# the final layout, from a folder that holds its database, netlist, parasitics and GDS.
ECO_FINAL      := $(ECO_DIR)/final
ECO_HANDOFF    = HANDOFF_DB=$(ECO_FINAL)/$(DESIGN_TOP).odb HANDOFF_GDS=$(ECO_FINAL)/$(DESIGN_TOP).gds \
                 HANDOFF_SOURCE=$(ECO_FINAL) HANDOFF_STEM=eco_handoff HANDOFF_DIR=$(ECO_DIR)/handoff \
                 HANDOFF_WORK=$(ECO_DIR)/handoff_work HANDOFF_CHECK=$(ECO_DIR)/handoff_check

$(ECO_FINAL)/$(DESIGN_TOP).odb: $(ECO_DEF) $(ECO_GDS) $(ECO_LAYOUT)/timing/timing.rpt eco/database.tcl
	@rm -rf $(ECO_FINAL) && mkdir -p $(ECO_FINAL)
	cp $(ECO_DEF) $(ECO_GDS) $(ECO_LAYOUT)/$(DESIGN_TOP).v $(ECO_FINAL)/
	for corner in slow typical fast; do \
	    cp $(ECO_LAYOUT)/timing/$(DESIGN_TOP).spef $(ECO_FINAL)/$(DESIGN_TOP).$$corner.spef; \
	done
	DATABASE_DEF=$(ECO_DEF) DATABASE_OUT=$@ $(PNR_RUN) -log $(ECO_FINAL)/database.log eco/database.tcl \
	    > /dev/null || { tail -5 $(ECO_FINAL)/database.log; exit 1; }

.PHONY: eco-handoff eco-handoff-check eco-handoff-figures
eco-handoff: $(ECO_FINAL)/$(DESIGN_TOP).odb
	$(MAKE) --no-print-directory $(ECO_HANDOFF) handoff

eco-handoff-check: $(ECO_FINAL)/$(DESIGN_TOP).odb
	$(MAKE) --no-print-directory $(ECO_HANDOFF) handoff-check

eco-handoff-figures: $(ECO_FINAL)/$(DESIGN_TOP).odb
	$(MAKE) --no-print-directory $(ECO_HANDOFF) handoff-figures
