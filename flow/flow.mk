# =============================================================================
# flow.mk: ORFS runs per level and per stage
# =============================================================================

# Included by the top-level Makefile. Each level has flow/<level>/config.mk
# and writes under build/flow/<level>/. Targets:
#
#   flow-<level>-<target>       any ORFS target: synth, floorplan, place, cts,
#                               grt, route, finish, clean_place, do-place, ...
#   flow-<level>-timing-<stem>  worst paths of results/.../<stem>.odb at the
#                               corner that CORNERS names (setup at slow, hold
#                               at fast), with placement parasitics
#   flow-<level>-images-<stem>  placement and congestion pictures of <stem>.odb
#   flow-<level>-utilization-<stem>
#   flow-<level>-check-<stem>   floorplan and scan targets of <stem>.odb
#   flow-etc_tile-abstract      LEF and slow, typical and fast Liberty of
#                               ABSTRACT_SOURCE (default 5_1_grt)
#   flow-etc_tile-sizing        synthesis at LANES = 2 and LANES = 4
#
# Every OpenROAD run uses FLOW_THREADS threads, so that runs repeat exactly.

FLOW_LEVELS   := etc_tile etc_top
FLOW_THREADS  ?= 6
FLOW_VARIANT  ?= base
FLOW_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Yosys and ABC keep their scratch files under TMPDIR.
export TMPDIR ?= /tmp

# -----------------------------------------------------------------------------
# Cells barred everywhere
# -----------------------------------------------------------------------------
# The platform's list, less SDFH and ICG, which scan and clock gating use,
# plus DFFHQx4, which has no scan twin. Flops and clock gates stay RVT.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4_ASAP7_75t_* \
                 DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL \
                 SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL \
                 ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL

flow_work  = $(FLOW_ROOT)/build/flow/$(1)
flow_orfs  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
               WORK_HOME=$(call flow_work,$(1)) \
               FLOW_VARIANT=$(FLOW_VARIANT) \
               NUM_CORES=$(FLOW_THREADS) \
               DONT_USE_CELLS='$(FLOW_DONT_USE)'
flow_run   = $(call flow_orfs,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/$(2) RUN_LOG_NAME_STEM=$(3)

# -----------------------------------------------------------------------------
# Per level
# -----------------------------------------------------------------------------
define flow_level_rules
flow-$(1)-timing-%:
	$$(call flow_run,$(1),flow/common/timing_report.tcl,timing_$$*) REPORT_DB=$$*

flow-$(1)-images-%:
	$$(call flow_run,$(1),flow/common/images.tcl,images_$$*) \
	  IMAGE_DB=$$* IMAGE_DIR=$$(call flow_work,$(1)) QT_QPA_PLATFORM=offscreen

flow-$(1)-utilization-%:
	$$(call flow_run,$(1),scripts/utilization.tcl,utilization_$$*) UTILIZATION_DB=$$*

flow-$(1)-check-%:
	$$(call flow_run,$(1),scripts/check_floorplan.tcl,check_$$*) CHECK_DB=$$* CHECK_LEVEL=$(1)

flow-$(1)-%:
	$$(call flow_orfs,$(1)) $$*
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level_rules,$(level))))

# -----------------------------------------------------------------------------
# Tile abstract, one corner a session
# -----------------------------------------------------------------------------
# With several corners loaded, write_timing_model gives every view the slow
# clock-to-output, which would hide hold misses at the top.
ABSTRACT_SOURCE ?= 5_1_grt

.PHONY: flow-etc_tile-abstract
flow-etc_tile-abstract:
	for corner in slow typ fast; do \
	  $(call flow_run,etc_tile,flow/common/abstract.tcl,abstract_$$corner) \
	    CORNERS=$$corner ABSTRACT_DB=$(ABSTRACT_SOURCE) \
	    ABSTRACT_DIR=$(call flow_work,etc_tile)/abstract || exit 1; \
	done

# -----------------------------------------------------------------------------
# Tile sizing
# -----------------------------------------------------------------------------
# Synthesis only, at both accepted lane counts, as variants lanes2 and lanes4.
.PHONY: flow-etc_tile-sizing
flow-etc_tile-sizing:
	for lanes in 2 4; do \
	  $(call flow_orfs,etc_tile) FLOW_VARIANT=lanes$$lanes \
	    VERILOG_TOP_PARAMS="LANES $$lanes" synth || exit 1; \
	done
	grep -H logic_cells $(call flow_work,etc_tile)/reports/asap7/etc_tile/lanes*/synth_cells.txt
