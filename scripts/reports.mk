# =============================================================================
# reports.mk: report excerpts for the run records
# =============================================================================

# Included by the top-level Makefile.
#
#   worst-paths           worst path of each mode, corner and side of a
#                         signoff run, written to runs/etc_top/runRUN_worst_paths.txt
#   worst-paths-selftest  the script must fail on a report with a path cut
#                         before its slack line and on an empty report

PYTHON        ?= python3
REPORTS_OUT   ?= build/reports
RUN           ?= 19
SIGNOFF_DIR   ?= build/signoff/etc_top_r$(RUN)

.PHONY: worst-paths worst-paths-selftest

worst-paths:
	$(PYTHON) scripts/worst_paths.py $(SIGNOFF_DIR)/timing --out runs/etc_top/run$(RUN)_worst_paths.txt

# Damaged copies of func/SS: the worst setup path's slack line removed, then
# the hold report emptied
worst-paths-selftest:
	@rm -rf $(REPORTS_OUT)/worst_paths
	@mkdir -p $(REPORTS_OUT)/worst_paths/cut/func $(REPORTS_OUT)/worst_paths/empty/func
	@cp -r $(SIGNOFF_DIR)/timing/func/SS $(REPORTS_OUT)/worst_paths/cut/func/SS
	@cp -r $(SIGNOFF_DIR)/timing/func/SS $(REPORTS_OUT)/worst_paths/empty/func/SS
	@sed -i '0,/slack (VIOLATED)/{/slack (VIOLATED)/d}' $(REPORTS_OUT)/worst_paths/cut/func/SS/setup.rpt
	@: > $(REPORTS_OUT)/worst_paths/empty/func/SS/hold.rpt
	@for fault in cut empty; do \
	  log=$(REPORTS_OUT)/worst_paths/$$fault.log; \
	  if $(PYTHON) scripts/worst_paths.py $(REPORTS_OUT)/worst_paths/$$fault >$$log 2>&1; then \
	    echo "SELFTEST FAIL worst_paths passed a report with a $$fault fault"; exit 1; \
	  fi; \
	  grep '^error:' $$log; \
	done
	@grep -q 'has no slack line' $(REPORTS_OUT)/worst_paths/cut.log || { echo "SELFTEST FAIL worst_paths failed the cut report for another reason"; exit 1; }
	@grep -q 'hold.rpt: no path' $(REPORTS_OUT)/worst_paths/empty.log || { echo "SELFTEST FAIL worst_paths failed the empty report for another reason"; exit 1; }
	@echo "SELFTEST PASS worst_paths fails on a path without its slack line and on an empty report"
