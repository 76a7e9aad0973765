# =============================================================================
# spoil.mk : L2 bench on a survivor selection that keeps one child
# =============================================================================
# A copy of the L2 sources whose survivor selection passes on only the best child decodes
# as a single path. The sign-off's bench runs list_clones alone on that copy and must
# fail it on a record, which shows that the case needs the second path. A bench that
# fails to build also fails the check, so a differing record is looked for in the log.

L2_SPOILED_DIR := $(L2_DIR)/spoiled

.PHONY: l2-list-spoiled
l2-list-spoiled: $(L2_SRC)/applied
	@rm -rf $(L2_SPOILED_DIR) && mkdir -p $(L2_SPOILED_DIR)
	cp -r $(L2_SRC) $(L2_SPOILED_DIR)/src
	patch -d $(L2_SPOILED_DIR)/src -p1 --no-backup-if-mismatch -s < l2/spoil_select.patch
	python3 scripts/l2_configs.py --list-run $(L2_SPOILED_DIR)/src $(L2_SPOILED_DIR)
	! $(SIGNOFF_TOOL) run $(L2_SPOILED_DIR)/siaya_cot_l2_list.toml -j $(THREADS) --only bench \
	    --out $(L2_SPOILED_DIR)/run > $(L2_SPOILED_DIR)/run.log 2>&1
	grep -q "^FAIL  bench" $(L2_SPOILED_DIR)/run.log
	@log=$$(ls $(L2_SPOILED_DIR)/run/bench/run.test=list_clones*.log) && \
	    grep -m 3 "BENCH FAIL .*record" $$log || { echo "no record of list_clones differs"; exit 1; }
