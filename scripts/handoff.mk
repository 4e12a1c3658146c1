# =============================================================================
# handoff.mk: hand-off views of the block and their read-back checks
# =============================================================================

# Included by the top-level Makefile after flow/flow.mk.
#
#   handoff            the views in HANDOFF_OUT from the build of record,
#                      their MANIFEST.txt, then every read-back check
#   handoff-views      the views and MANIFEST.txt alone
#   handoff-check      the read-back checks alone, on the views in HANDOFF_OUT
#   handoff-selftest   each check on a damaged copy of one view, which it
#                      must fail; needs the views of handoff-views
#
# HANDOFF_FLOW and HANDOFF_SIGNOFF name the build: the flow's results and
# signoff's outputs of its last run of each level. Logs and check reports go
# to HANDOFF_OUT/work/.

PYTHON               ?= python3
HANDOFF_FLOW         ?= build/flow
HANDOFF_SIGNOFF      ?= build/signoff
HANDOFF_OUT          ?= build/handoff
HANDOFF_VARIANT      ?= eco_vt
HANDOFF_THREADS      ?= 3
HANDOFF_TOP_SDC      ?= constraints/etc_top.sdc
HANDOFF_KLAYOUT      ?= $(or $(PYTHON_EXE),python3)

HANDOFF_ROOT          = $(abspath $(HANDOFF_OUT))
HANDOFF_WORK          = $(HANDOFF_ROOT)/work
HANDOFF_LOG           = $(HANDOFF_WORK)/logs
HANDOFF_CHECK         = $(HANDOFF_WORK)/check
HANDOFF_SELFTEST      = $(HANDOFF_WORK)/selftest
HANDOFF_SIGNED        = $(abspath $(HANDOFF_SIGNOFF))
HANDOFF_TOP_RESULTS   = $(abspath $(HANDOFF_FLOW))/etc_top/results/asap7/etc_top/$(HANDOFF_VARIANT)
HANDOFF_TILE_RESULTS  = $(abspath $(HANDOFF_FLOW))/etc_tile/results/asap7/etc_tile/base
HANDOFF_TILE_VIEWS    = $(abspath $(HANDOFF_FLOW))/etc_tile/abstract
HANDOFF_VIEW_ARGS     = --flow $(HANDOFF_FLOW) --signoff $(HANDOFF_SIGNOFF) --variant $(HANDOFF_VARIANT) \
                        --sdc $(HANDOFF_TOP_SDC) --out $(HANDOFF_ROOT)

# Kit Liberty (the flow's WC, TC and BC files) and tile view of each corner
HANDOFF_CORNERS      := SS TT FF
HANDOFF_KIT_SS       := WC
HANDOFF_KIT_TT       := TC
HANDOFF_KIT_FF       := BC
HANDOFF_TILE_SS      := slow
HANDOFF_TILE_TT      := typ
HANDOFF_TILE_FF      := fast

# Every OpenROAD session has one thread, and sessions run HANDOFF_THREADS at
# a time. -k lets every check run and report before make fails.
handoff% $(HANDOFF_CHECK)/%.facts: FLOW_THREADS = 1
handoff_run  = $(call flow_run,etc_top,$(1),$(2)) LOG_DIR=$(HANDOFF_LOG)
handoff_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
handoff_jobs = $(handoff_make) -k -j$(HANDOFF_THREADS) --output-sync=target

.PHONY: handoff handoff-views handoff-abstract handoff-check handoff-check-all handoff-check-lef-lib \
        handoff-check-gds handoff-check-timing handoff-selftest handoff-selftest-lef \
        handoff-selftest-liberty handoff-selftest-supply handoff-selftest-gds handoff-selftest-timing

handoff:
	$(handoff_make) handoff-views
	$(handoff_make) handoff-check

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
handoff-views:
	rm -rf $(HANDOFF_ROOT)
	mkdir -p $(HANDOFF_LOG)
	$(PYTHON) scripts/handoff_views.py copy $(HANDOFF_VIEW_ARGS)
	$(handoff_jobs) handoff-abstract
	$(PYTHON) scripts/handoff_views.py manifest $(HANDOFF_VIEW_ARGS)

# Liberty one corner a session, and the LEF with the slow corner. The
# database and parasitics are signoff's, so that every net name matches.
handoff-abstract: $(addprefix handoff-abstract-,$(HANDOFF_CORNERS))

handoff-abstract-%:
	$(call handoff_run,scripts/handoff_abstract.tcl,abstract_$*) \
	  HANDOFF_CORNER=$* HANDOFF_KIT=$(HANDOFF_KIT_$*) HANDOFF_OUT=$(HANDOFF_ROOT) \
	  HANDOFF_DB=$(HANDOFF_SIGNED)/etc_top/layout/final.odb \
	  HANDOFF_SPEF=$(HANDOFF_SIGNED)/etc_top/parasitics/$*.spef \
	  HANDOFF_SDC=$(abspath $(HANDOFF_TOP_SDC)) \
	  HANDOFF_TILE_LIBERTY=$(HANDOFF_TILE_VIEWS)/etc_tile_$(HANDOFF_TILE_$*).lib \
	  HANDOFF_LEF=$(if $(filter SS,$*),$(HANDOFF_ROOT)/etc_top.lef)

# -----------------------------------------------------------------------------
# Read-back checks
# -----------------------------------------------------------------------------
HANDOFF_TIMING_CASES := $(foreach level,etc_top etc_tile,$(foreach mode,func shift,\
                          $(foreach corner,$(HANDOFF_CORNERS),$(level)-$(mode)-$(corner))))

handoff-check:
	$(handoff_jobs) handoff-check-all

handoff-check-all: handoff-check-lef-lib handoff-check-gds handoff-check-timing
	@tail -q -n 1 $(HANDOFF_CHECK)/*.txt

# LEF and Liberty: the block as a macro in a small wrapper, at every corner
handoff-check-lef-lib:
	$(call handoff_run,scripts/handoff_lef_lib.tcl,check_lef_lib) \
	  HANDOFF_VIEWS=$(HANDOFF_ROOT) HANDOFF_CHECK_OUT=$(HANDOFF_CHECK)

# GDS: held to the facts of both routed databases. The top's GDS merges the
# tile's layout of variant base (TILE_GDS in flow/etc_top/config.mk).
handoff-check-gds: $(HANDOFF_CHECK)/etc_top.facts $(HANDOFF_CHECK)/etc_tile.facts
	$(HANDOFF_KLAYOUT) scripts/handoff_gds.py --gds $(HANDOFF_ROOT)/etc_top.gds \
	  --top-facts $(HANDOFF_CHECK)/etc_top.facts --tile-facts $(HANDOFF_CHECK)/etc_tile.facts \
	  --report $(HANDOFF_CHECK)/gds.txt

$(HANDOFF_CHECK)/etc_top.facts: $(HANDOFF_TOP_RESULTS)/6_final.odb
	$(call handoff_run,scripts/handoff_gds_db.tcl,facts_etc_top) HANDOFF_DB=$< HANDOFF_FACTS=$@

$(HANDOFF_CHECK)/etc_tile.facts: $(HANDOFF_TILE_RESULTS)/6_final.odb
	$(call handoff_run,scripts/handoff_gds_db.tcl,facts_etc_tile) HANDOFF_DB=$< HANDOFF_FACTS=$@

# Netlist, SPEF and SDC: one session for each level, mode and corner
handoff-check-timing: $(addprefix handoff-check-timing-,$(HANDOFF_TIMING_CASES))

handoff_case = $(word $(1),$(subst -, ,$(2)))

handoff-check-timing-%:
	$(call handoff_run,scripts/handoff_timing.tcl,check_timing_$*) \
	  HANDOFF_LEVEL=$(call handoff_case,1,$*) HANDOFF_MODE=$(call handoff_case,2,$*) \
	  HANDOFF_CORNER=$(call handoff_case,3,$*) HANDOFF_KIT=$(HANDOFF_KIT_$(call handoff_case,3,$*)) \
	  HANDOFF_TILE_LEF=$(HANDOFF_TILE_VIEWS)/etc_tile.lef \
	  HANDOFF_TILE_LIBERTY=$(HANDOFF_TILE_VIEWS)/etc_tile_$(HANDOFF_TILE_$(call handoff_case,3,$*)).lib \
	  HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_CHECK_OUT=$(HANDOFF_CHECK_OUT)

handoff-check-timing-%: HANDOFF_VIEWS = $(HANDOFF_ROOT)
handoff-check-timing-%: HANDOFF_CHECK_OUT = $(HANDOFF_CHECK)

# -----------------------------------------------------------------------------
# Self-tests
# -----------------------------------------------------------------------------
# Each damaged view sits in a folder of its own beside links to the good
# views. The check must fail, and with the FAIL line that names the damage.
handoff_expect_fail = \
  if $(1) >$(strip $(2:.txt=.log)) 2>&1; then \
    echo "SELFTEST FAIL $(3) passed $(4)"; exit 1; \
  fi; \
  grep -m 3 '$(strip $(5))' $(2) || { echo "SELFTEST FAIL $(3) failed for another reason, see $(2)"; exit 1; }; \
  echo "SELFTEST PASS $(3) fails on $(4)"

handoff_links = rm -rf $(1) && mkdir -p $(1) && \
  for view in $(2); do ln -s $(HANDOFF_ROOT)/$$view $(1)/$$view || exit 1; done

handoff-selftest: handoff-selftest-lef handoff-selftest-liberty handoff-selftest-supply handoff-selftest-gds handoff-selftest-timing

# The LEF without the pin apb_pslverr
handoff-selftest-lef:
	@$(call handoff_links,$(HANDOFF_SELFTEST)/lef,etc_top.v etc_top_SS.lib etc_top_TT.lib etc_top_FF.lib)
	@$(PYTHON) tests/handoff/remove_pin.py $(HANDOFF_ROOT)/etc_top.lef $(HANDOFF_SELFTEST)/lef/etc_top.lef apb_pslverr
	@$(call handoff_expect_fail,$(call handoff_run,scripts/handoff_lef_lib.tcl,selftest_lef) \
	    HANDOFF_VIEWS=$(HANDOFF_SELFTEST)/lef HANDOFF_CHECK_OUT=$(HANDOFF_SELFTEST)/lef,\
	  $(HANDOFF_SELFTEST)/lef/lef_lib.txt,handoff_lef_lib,a LEF without the pin apb_pslverr,\
	  ^FAIL netlist etc_top has apb_pslverr.*LEF macro lacks)

# The slow Liberty without the pin apb_pslverr
handoff-selftest-liberty:
	@$(call handoff_links,$(HANDOFF_SELFTEST)/liberty,etc_top.v etc_top.lef etc_top_TT.lib etc_top_FF.lib)
	@$(PYTHON) tests/handoff/remove_pin.py $(HANDOFF_ROOT)/etc_top_SS.lib $(HANDOFF_SELFTEST)/liberty/etc_top_SS.lib apb_pslverr
	@$(call handoff_expect_fail,$(call handoff_run,scripts/handoff_lef_lib.tcl,selftest_liberty) \
	    HANDOFF_VIEWS=$(HANDOFF_SELFTEST)/liberty HANDOFF_CHECK_OUT=$(HANDOFF_SELFTEST)/liberty,\
	  $(HANDOFF_SELFTEST)/liberty/lef_lib.txt,handoff_lef_lib,a slow Liberty without the pin apb_pslverr,\
	  ^FAIL Liberty SS lacks apb_pslverr)

# The slow Liberty with the supply VDD as a plain input, as write_timing_model
# gives it
handoff-selftest-supply:
	@$(call handoff_links,$(HANDOFF_SELFTEST)/supply,etc_top.v etc_top.lef etc_top_TT.lib etc_top_FF.lib)
	@sed -e '/pg_pin("VDD")/,/}/{s/pg_pin("VDD")/pin("VDD")/;s/voltage_name : VDD;/direction : input;/;s/pg_type : primary_power;/capacitance : 0.0000;/}' \
	  $(HANDOFF_ROOT)/etc_top_SS.lib >$(HANDOFF_SELFTEST)/supply/etc_top_SS.lib
	@grep -q 'pin("VDD")' $(HANDOFF_SELFTEST)/supply/etc_top_SS.lib \
	  || { echo "SELFTEST FAIL no pg_pin VDD in $(HANDOFF_ROOT)/etc_top_SS.lib"; exit 1; }
	@$(call handoff_expect_fail,$(call handoff_run,scripts/handoff_lef_lib.tcl,selftest_supply) \
	    HANDOFF_VIEWS=$(HANDOFF_SELFTEST)/supply HANDOFF_CHECK_OUT=$(HANDOFF_SELFTEST)/supply,\
	  $(HANDOFF_SELFTEST)/supply/lef_lib.txt,handoff_lef_lib,a slow Liberty with VDD as a plain input,\
	  ^FAIL Liberty SS has no pg_pin VDD)

# The GDS without the tile's cell
handoff-selftest-gds: $(HANDOFF_CHECK)/etc_top.facts $(HANDOFF_CHECK)/etc_tile.facts
	@rm -rf $(HANDOFF_SELFTEST)/gds && mkdir -p $(HANDOFF_SELFTEST)/gds
	@$(HANDOFF_KLAYOUT) tests/handoff/delete_cell.py $(HANDOFF_ROOT)/etc_top.gds $(HANDOFF_SELFTEST)/gds/etc_top.gds etc_tile
	@$(call handoff_expect_fail,$(HANDOFF_KLAYOUT) scripts/handoff_gds.py --gds $(HANDOFF_SELFTEST)/gds/etc_top.gds \
	    --top-facts $(HANDOFF_CHECK)/etc_top.facts --tile-facts $(HANDOFF_CHECK)/etc_tile.facts \
	    --report $(HANDOFF_SELFTEST)/gds/gds.txt,\
	  $(HANDOFF_SELFTEST)/gds/gds.txt,handoff_gds,a GDS without the cell etc_tile,\
	  ^FAIL etc_top: etc_tile is placed 8 times in the database and missing from the GDS)

# The block's func SDC at SS with the port m_blk_valid renamed
handoff-selftest-timing:
	@$(call handoff_links,$(HANDOFF_SELFTEST)/timing,etc_top.v etc_top_SS.spef)
	@sed 's/{m_blk_valid}/{m_blk_valid_renamed}/' $(HANDOFF_ROOT)/etc_top_func_SS.sdc \
	  >$(HANDOFF_SELFTEST)/timing/etc_top_func_SS.sdc
	@grep -q m_blk_valid_renamed $(HANDOFF_SELFTEST)/timing/etc_top_func_SS.sdc \
	  || { echo "SELFTEST FAIL no m_blk_valid in $(HANDOFF_ROOT)/etc_top_func_SS.sdc"; exit 1; }
	@$(call handoff_expect_fail,$(handoff_make) handoff-check-timing-etc_top-func-SS \
	    HANDOFF_VIEWS=$(HANDOFF_SELFTEST)/timing HANDOFF_CHECK_OUT=$(HANDOFF_SELFTEST)/timing,\
	  $(HANDOFF_SELFTEST)/timing/timing_etc_top_func_SS.txt,handoff_timing,an SDC with the port m_blk_valid renamed,\
	  ^FAIL SDC: .*m_blk_valid_renamed)
