# =============================================================================
# checks.mk: scan, reset X, SLVT share and power ratio checks
# =============================================================================

# Included by the top-level Makefile. Each check has a self-test that passes
# only when the check fails on a broken input.
#
#   scan-flush-tile, scan-flush-top     shift through every chain of a netlist
#   reset-x                             four-state reset of both levels' final netlists
#   reset-x-rtl                         the same run on both levels' RTL
#   slvt-share, slvt-share-tile         SLVT over all placed cells
#   power-ratio, power-ratio-tile       idle and quarter rate against full rate
#   checks                              all of the above but reset-x-rtl and the tile-only ones
#   checks-selftest                     every self-test

PYTHON       ?= python3
CHECKS_OUT   := build/checks
CHECKS_JOBS  ?= 3

# Final netlists that signoff writes, and the flow's chain reports
CHECKS_TILE_NETLIST ?= build/signoff/etc_tile/layout/final.v
CHECKS_TOP_NETLIST  ?= build/signoff/etc_top/layout/final.v
CHECKS_TILE_CHAINS  ?= build/flow/etc_tile/reports/asap7/etc_tile/base/scan_chains.txt
CHECKS_TOP_CHAINS   ?= build/flow/etc_top/reports/asap7/etc_top/base/scan_chains.txt
CHECKS_TOP_CONFIG   ?= signoff/etc_top.toml
CHECKS_TILE_CONFIG  ?= signoff/etc_tile.toml

.PHONY: checks checks-selftest scan-flush-tile scan-flush-top scan-flush-selftest \
        reset-x reset-x-rtl reset-x-selftest slvt-share slvt-share-tile slvt-share-selftest \
        power-ratio power-ratio-tile power-ratio-selftest

checks: scan-flush-tile scan-flush-top reset-x slvt-share power-ratio

checks-selftest: scan-flush-selftest reset-x-selftest slvt-share-selftest power-ratio-selftest

# -----------------------------------------------------------------------------
# Scan chain flush
# -----------------------------------------------------------------------------
scan-flush-tile:
	$(PYTHON) scripts/scan_flush.py --top etc_tile --netlist $(CHECKS_TILE_NETLIST) \
	  --expect $(CHECKS_TILE_CHAINS) --out $(CHECKS_OUT)/scan/etc_tile --jobs $(CHECKS_JOBS)

scan-flush-top:
	$(PYTHON) scripts/scan_flush.py --top etc_top --netlist $(CHECKS_TOP_NETLIST) \
	  --netlist $(CHECKS_TILE_NETLIST) --model tb/models/fakeram_256x128.sv \
	  --expect $(CHECKS_TOP_CHAINS) --tile-expect $(CHECKS_TILE_CHAINS) \
	  --out $(CHECKS_OUT)/scan/etc_top --jobs $(CHECKS_JOBS)

# One hop cut, then two hops swapped, in copies of the tile's netlist
scan-flush-selftest:
	@for fault in cut swap; do \
	  $(PYTHON) tests/scan/break_chain.py $(CHECKS_TILE_NETLIST) $(CHECKS_OUT)/scan/broken/$$fault.v --fault $$fault || exit 1; \
	  log=$(CHECKS_OUT)/scan/broken_$$fault.log; \
	  if $(PYTHON) scripts/scan_flush.py --top etc_tile --netlist $(CHECKS_OUT)/scan/broken/$$fault.v \
	       --expect $(CHECKS_TILE_CHAINS) --out $(CHECKS_OUT)/scan/broken_$$fault --jobs $(CHECKS_JOBS) >$$log 2>&1; then \
	    echo "SELFTEST FAIL scan_flush passed a chain with a $$fault"; exit 1; \
	  fi; \
	  grep '^error: chain' $$log || { echo "SELFTEST FAIL scan_flush failed for another reason, see $$log"; exit 1; }; \
	done; \
	echo "SELFTEST PASS scan_flush fails on a cut hop and on swapped hops"

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------
# Kit cells from the kit's Verilog models, the SRAMs from tb/models; at the
# top, the tile's netlist for the eight etc_tile instances
CHECKS_RESET_X_MODEL := tb/models/fakeram_256x128.sv
CHECKS_RESET_X_BAD   := $(CHECKS_OUT)/reset_x/bad

reset-x:
	$(PYTHON) scripts/reset_x.py etc_tile --netlist $(CHECKS_TILE_NETLIST) --out $(CHECKS_OUT)/reset_x/etc_tile
	$(PYTHON) scripts/reset_x.py etc_top --netlist $(CHECKS_TOP_NETLIST) --netlist $(CHECKS_TILE_NETLIST) \
	  --model $(CHECKS_RESET_X_MODEL) --out $(CHECKS_OUT)/reset_x/etc_top

reset-x-rtl:
	$(PYTHON) scripts/reset_x.py etc_tile --rtl --out $(CHECKS_OUT)/reset_x/rtl_etc_tile
	$(PYTHON) scripts/reset_x.py etc_top --rtl --out $(CHECKS_OUT)/reset_x/rtl_etc_top

# In a copy of each level's netlist, one register loses its reset
# (tests/reset_x/drop_reset.py): bit 0 of the tile's slot counter, which
# leaves res_valid unknown after a hand-off, and bit 0 of the output queue's
# count, which leaves m_blk_valid unknown. Then a missing netlist.
reset-x-selftest:
	@mkdir -p $(CHECKS_RESET_X_BAD)
	@set -f; for case in "etc_tile $(CHECKS_TILE_NETLIST) u_sched.slot[0] rst_n" \
	                     "etc_top $(CHECKS_TOP_NETLIST) u_outq.count_q[0] rst_core_n"; do \
	  set -- $$case; \
	  copy=$(CHECKS_RESET_X_BAD)/$$1.v; \
	  $(PYTHON) tests/reset_x/drop_reset.py $$2 $$copy --module $$1 --register $$3 --reset $$4 || \
	    { echo "SELFTEST FAIL no copy of $$2 without the reset of $$3"; exit 1; }; \
	  more=""; if [ $$1 = etc_top ]; then more="--netlist $(CHECKS_TILE_NETLIST) --model $(CHECKS_RESET_X_MODEL)"; fi; \
	  log=$(CHECKS_RESET_X_BAD)/$$1.log; \
	  if $(PYTHON) scripts/reset_x.py $$1 --netlist $$copy $$more --out $(CHECKS_RESET_X_BAD)/$$1 >$$log 2>&1; then \
	    echo "SELFTEST FAIL reset_x passed $$1 without the reset of $$3"; exit 1; \
	  fi; \
	  grep -m 2 'unknown:' $$log || { echo "SELFTEST FAIL reset_x failed for another reason, see $$log"; exit 1; }; \
	done
	@log=$(CHECKS_RESET_X_BAD)/missing.log; \
	if $(PYTHON) scripts/reset_x.py etc_tile --netlist $(CHECKS_RESET_X_BAD)/no_such_netlist.v \
	     --out $(CHECKS_RESET_X_BAD)/missing >$$log 2>&1; then \
	  echo "SELFTEST FAIL reset_x passed without a netlist"; exit 1; \
	fi; \
	grep 'is missing' $$log || { echo "SELFTEST FAIL reset_x failed for another reason, see $$log"; exit 1; }
	@echo "SELFTEST PASS reset_x fails on a register without its reset at both levels and on a missing netlist"

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------
slvt-share:
	$(PYTHON) scripts/slvt_share.py --top $(CHECKS_TOP_NETLIST) --tile $(CHECKS_TILE_NETLIST)

slvt-share-tile:
	$(PYTHON) scripts/slvt_share.py --tile $(CHECKS_TILE_NETLIST) --tile-only

# Every RVT cell of the tile turned SLVT, then a missing top netlist
slvt-share-selftest:
	@mkdir -p $(CHECKS_OUT)/slvt
	@sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECKS_TILE_NETLIST) >$(CHECKS_OUT)/slvt/all_slvt.v
	@if $(PYTHON) scripts/slvt_share.py --tile $(CHECKS_OUT)/slvt/all_slvt.v --tile-only >$(CHECKS_OUT)/slvt/all_slvt.log 2>&1; then \
	  echo "SELFTEST FAIL slvt_share passed an all-SLVT tile"; exit 1; \
	fi
	@grep 'above 32%' $(CHECKS_OUT)/slvt/all_slvt.log || { echo "SELFTEST FAIL slvt_share failed for another reason"; exit 1; }
	@if $(PYTHON) scripts/slvt_share.py --top $(CHECKS_OUT)/slvt/no_such_top.v --tile $(CHECKS_TILE_NETLIST) >$(CHECKS_OUT)/slvt/missing.log 2>&1; then \
	  echo "SELFTEST FAIL slvt_share passed without the top's netlist"; exit 1; \
	fi
	@grep 'missing' $(CHECKS_OUT)/slvt/missing.log || { echo "SELFTEST FAIL slvt_share failed for another reason"; exit 1; }
	@echo "SELFTEST PASS slvt_share fails above 32% and on a missing file"

# -----------------------------------------------------------------------------
# Power ratios
# -----------------------------------------------------------------------------
# The top's macro power holds the SRAMs and the tiles, so the tile's own runs
# give the tiles' standard-cell power, eight copies of dut.u_tile0's.
power-ratio:
	$(PYTHON) scripts/power_ratio.py $(CHECKS_TOP_CONFIG) --out $(CHECKS_OUT)/power/etc_top \
	  --tile-config $(CHECKS_TILE_CONFIG) --tile-out $(CHECKS_OUT)/power/etc_tile --jobs $(CHECKS_JOBS)

power-ratio-tile:
	$(PYTHON) scripts/power_ratio.py $(CHECKS_TILE_CONFIG) --out $(CHECKS_OUT)/power/etc_tile --jobs $(CHECKS_JOBS)

# Copies of the three reports of power-ratio-tile: the idle run given
# full-rate power, then the quarter-rate run without its macro figure
CHECKS_POWER_BAD := $(CHECKS_OUT)/power-selftest
power-ratio-selftest:
	@for case in over missing; do \
	  for run in workload quarter idle; do \
	    mkdir -p $(CHECKS_POWER_BAD)/$$case/$$run; \
	    cp $(CHECKS_OUT)/power/etc_tile/$$run/report.json $(CHECKS_POWER_BAD)/$$case/$$run/ || exit 1; \
	  done; \
	done
	@$(PYTHON) -c 'import json, sys; \
	  folder = sys.argv[1]; \
	  full = json.load(open(f"{folder}/over/workload/report.json"))["checks"]["power"]["figures"]["power_mw"]["value"]; \
	  path = f"{folder}/over/idle/report.json"; report = json.load(open(path)); \
	  report["checks"]["power"]["figures"]["power_mw"]["value"] = full; json.dump(report, open(path, "w")); \
	  path = f"{folder}/missing/quarter/report.json"; report = json.load(open(path)); \
	  del report["checks"]["power"]["figures"]["macro_power_mw"]; json.dump(report, open(path, "w"))' $(CHECKS_POWER_BAD)
	@for case in "over idle is" "missing macro_power_mw missing"; do \
	  set -- $$case; \
	  log=$(CHECKS_POWER_BAD)/$$1.log; \
	  if $(PYTHON) scripts/power_ratio.py $(CHECKS_TILE_CONFIG) --read-only --out $(CHECKS_POWER_BAD)/$$1 >$$log 2>&1; then \
	    echo "SELFTEST FAIL power_ratio passed the case $$1"; exit 1; \
	  fi; \
	  grep "^error: .*$$2 .*$$3" $$log || { echo "SELFTEST FAIL power_ratio failed for another reason, see $$log"; exit 1; }; \
	done; \
	echo "SELFTEST PASS power_ratio fails on a ratio above its limit and on a missing figure"
