# ============================================================================
# report.mk -- clock tree, hold cell and scan chain report
# ============================================================================

# Included by the repository Makefile, which sets FLOW_HOME and FINAL_ODB.
# Empty SPEFs time both corners with placement estimates. A report with a
# missing SPEF must fail.

TREE_ODB       ?= $(FINAL_ODB)
TREE_SPEF_SLOW ?=
TREE_SPEF_FAST ?=
TREE_DIR       ?= build/tree_report
THREADS        ?= 2

.PHONY: tree-report

tree-report:
	mkdir -p $(TREE_DIR)
	OUT_DIR=$(TREE_DIR) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  scripts/roc_tree_report.sh $(TREE_ODB) $(TREE_SPEF_SLOW) $(TREE_SPEF_FAST)
	if BAD_DIR=$(TREE_DIR)/bad tests/cases/tree_report_bad.sh $(TREE_ODB) > $(TREE_DIR)/bad.log 2>&1; then \
	  echo "tree report passed a missing SPEF"; exit 1; fi
	grep -E '^TREE-REPORT FAIL cannot read the slow parasitics' $(TREE_DIR)/bad.log
