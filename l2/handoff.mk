# =============================================================================
# handoff.mk : hand-off views of Siaya-COT L2
# =============================================================================
# The derivative's views are built and checked by the base's rules, with the settings of
# flow/config_l2.mk, from the final folder of its own layout. They name the cell
# siaya_cot_l2, so that both products can sit in one library, and carry the 900 MHz grade
# alone. The layout and its sign-off keep the top module siaya_cot.

L2_FINAL         ?= $(L2_FLOW_DIR)/final
L2_HANDOFF_ROOT  ?= $(L2_DIR)
L2_HANDOFF_STEM  ?= l2_handoff

# Cell name, modes and the abstract's reference table come from flow/config_l2.mk.
L2_HANDOFF        = HANDOFF_DB=$(L2_FINAL)/$(DESIGN_TOP).odb HANDOFF_GDS=$(L2_FINAL)/$(DESIGN_TOP).gds \
                    HANDOFF_SOURCE=$(L2_FINAL) HANDOFF_STEM=$(L2_HANDOFF_STEM) \
                    HANDOFF_DIR=$(L2_HANDOFF_ROOT)/handoff HANDOFF_WORK=$(L2_HANDOFF_ROOT)/handoff_work \
                    HANDOFF_CHECK=$(L2_HANDOFF_ROOT)/handoff_check

.PHONY: l2-handoff l2-handoff-check l2-handoff-figures
l2-handoff:
	$(L2_MAKE) $(L2_HANDOFF) handoff

l2-handoff-check:
	$(L2_MAKE) $(L2_HANDOFF) handoff-check

l2-handoff-figures:
	$(L2_MAKE) $(L2_HANDOFF) handoff-figures
