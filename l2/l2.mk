# =============================================================================
# l2.mk : Siaya-COT L2, the derivative at list size 2
# =============================================================================
# The derivative is a new tape-out of the block at LIST_SIZE = 2, with seven SRAMs and an
# outline of its own. Its sources are the tree's with the derivative's own patches: the
# list size at the top and the case generator's list-size parameter. make builds them into
# a copy under build/l2/src; no RTL file is copied by hand. The layout runs the flow of the base, with
# the settings of flow/config_l2.mk, in a folder of its own.

L2_DIR         := build/l2
L2_SRC         := $(L2_DIR)/src
L2_FLOW_DIR    := $(L2_DIR)/flow
L2_PATCHES     := l2/list_size.patch l2/cases.patch
L2_TREE        := rtl tb tests model doc
L2_RTL_FILES   := $(addprefix $(L2_SRC)/,$(RTL_FILES))
L2_NETLIST     := $(L2_FLOW_DIR)/synth/$(DESIGN_TOP).v
L2_MAKE         = $(MAKE) --no-print-directory FLOW_DIR=$(L2_FLOW_DIR) RTL_FILES="$(L2_RTL_FILES)" DERIVATIVE=l2

.PHONY: l2-src l2-synth l2 l2-place l2-gds
l2-src:   $(L2_SRC)/applied
l2-synth: $(L2_SRC)/applied
	$(L2_MAKE) synth
l2-place: $(L2_SRC)/applied
	$(L2_MAKE) place reports image check equivalence
l2:       $(L2_SRC)/applied
	$(L2_MAKE) place reports image check equivalence gds images

l2_src_INPUTS   = $(L2_PATCHES) scripts/l2_cases.py $(shell git ls-files $(L2_TREE))
l2_src_SETTINGS = L2_TREE
l2_src_VERSION  = python3 --version

# -----------------------------------------------------------------------------
# Patched copy and its cases
# -----------------------------------------------------------------------------
# The cases script checks each stimulus against the one it came from.
$(L2_SRC)/applied: $(FLOW_DIR)/l2_src.sig
	@rm -rf $(L2_SRC) && mkdir -p $(L2_SRC)
	@cp -r --parents $(shell git ls-files $(L2_TREE)) $(L2_SRC)/ && echo "l2: copy of $(L2_TREE) in $(L2_SRC)"
	for patch in $(L2_PATCHES); do patch -d $(L2_SRC) -p1 --no-backup-if-mismatch -s < $$patch; done
	python3 scripts/l2_cases.py --tree $(L2_SRC) --base tests/cases
	@touch $@

# -----------------------------------------------------------------------------
# Own checks of the derivative's layout
# -----------------------------------------------------------------------------
# The base's own checks and their spoiled copies, on the derivative's RTL, netlists,
# database and extraction, in the one grade that it has.
L2_FINAL_DIR    := $(L2_FLOW_DIR)/final
L2_CORE_OUTLINE  = $(shell $(L2_MAKE) -s l2-core-outline)
L2_CHECK_VARS    = LIB_DIR=$(PLATFORM_DIR)/lib/NLDM \
                   CHECKS_DIR=$(L2_DIR)/checks \
                   CHECK_MODES="func shift" \
                   CHECK_OUTLINE="$(L2_CORE_OUTLINE)" \
                   CHECK_RTL_DIR=$(L2_SRC)/rtl \
                   CHECK_RTL_FILES="$(L2_RTL_FILES)" \
                   CHECK_SYNTH_NETLIST=$(L2_NETLIST) \
                   CHECK_SCAN_NETLIST=$(L2_FINAL_DIR)/$(DESIGN_TOP).v \
                   CHECK_DB=$(L2_FINAL_DIR)/$(DESIGN_TOP).odb \
                   CHECK_SPEF_slow=$(L2_FINAL_DIR)/$(DESIGN_TOP).slow.spef \
                   CHECK_SPEF_typical=$(L2_FINAL_DIR)/$(DESIGN_TOP).typical.spef \
                   CHECK_SPEF_fast=$(L2_FINAL_DIR)/$(DESIGN_TOP).fast.spef

.PHONY: l2-checks l2-core-outline
l2-core-outline:
	@echo $(CORE_OUTLINE)

l2-checks: l2
	$(MAKE) -f tools/checks.mk $(L2_CHECK_VARS) checks checks-spoiled

# -----------------------------------------------------------------------------
# DRC of the windows that the sign-off did not judge
# -----------------------------------------------------------------------------
# The derivative's die has not had the seeds that mapped the base's windows, so the
# stand-in runs on every window that its whole sign-off and further draws of the DRC check
# left, against the windows that they judged. Seeds 3 and 4 widen the draw, and seed 4
# takes window 8,7, where reset synchronizer flip-flops (DFFASRHQNx1) carry V1.S.4 and
# LIG.SDT.S.8 markers. Seed 18 takes window 3,4, whose GATE.S.1 markers, where an AO332x1
# cell abuts a filler, no window of the other draws has (runs record drc).
L2_DRC_SEEDS    := 3 4 18
L2_DRC_DRAWS    := $(foreach seed,$(L2_DRC_SEEDS),$(SIGNOFF_OUT)/drc_l2_seed$(seed))
L2_DRC_JUDGED   ?= $(SIGNOFF_OUT)/full_l2/drc $(addsuffix /drc,$(L2_DRC_DRAWS))

.PHONY: l2-drc-seed l2-drc-unjudged
l2-drc-seed:
	$(foreach seed,$(L2_DRC_SEEDS),$(SIGNOFF_TOOL) run signoff/$(DESIGN_TOP)_l2.toml -j $(THREADS) \
	    --only drc --seed $(seed) --out $(SIGNOFF_OUT)/drc_l2_seed$(seed) &&) true

l2-drc-unjudged:
	windows="$$($(GDS_TOOL) scripts/drc_windows.py $(foreach d,$(L2_DRC_JUDGED),$(notdir $(patsubst %/drc,%,$(d)))=$(d)) \
	    | sed -n 's/^not judged: //p')"; \
	    test -n "$$windows" || { echo "l2-drc-unjudged: no windows from $(L2_DRC_JUDGED)"; exit 1; }; \
	    $(MAKE) --no-print-directory drc-unjudged DRC_UNJUDGED_GDS=$(L2_FINAL_DIR)/$(DESIGN_TOP).gds \
	        DRC_UNJUDGED_JUDGED="$(L2_DRC_JUDGED)" DRC_UNJUDGED_DIR=$(L2_DIR)/drc_unjudged \
	        DRC_UNJUDGED_WINDOWS="$$windows"

# -----------------------------------------------------------------------------
# Spoiled survivor selection and hand-off views
# -----------------------------------------------------------------------------
include l2/spoil.mk
include l2/handoff.mk
