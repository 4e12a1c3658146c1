# =============================================================================
# top.mk: targets of the encoder block's flow
# =============================================================================

# Included after flow/flow.mk. Every ORFS stage of the block also runs as
# flow-etc_top-<target> and saves its database under build/flow/etc_top/.
#
#   top-grt              synthesis to global route, stage by stage
#   top-images-<stem>    pictures of results/.../<stem>.odb in build/flow/etc_top/
#   top-early            signoff --early on the placed database

TOP_WORK    := $(call flow_work,etc_top)
TOP_RESULTS := $(TOP_WORK)/results/asap7/etc_top/$(FLOW_VARIANT)

# Eight threads for every run of the block, so that runs repeat exactly
flow-etc_top-% top-%: FLOW_THREADS = 8

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
.PHONY: top-grt
top-grt:
	for stage in synth floorplan place cts grt; do \
	  $(call flow_orfs,etc_top) $$stage || exit 1; \
	done

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
top-images-%:
	$(call flow_orfs,etc_top) run OR_ARGS=-gui QT_QPA_PLATFORM=offscreen \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/etc_top/images.tcl RUN_LOG_NAME_STEM=images_$* \
	  IMAGE_DB=$* IMAGE_DIR=$(TOP_WORK)

# -----------------------------------------------------------------------------
# Early sign-off
# -----------------------------------------------------------------------------
.PHONY: top-early
top-early:
	cd $(FLOW_ROOT) && signoff run signoff/etc_top.toml \
	  --early $(TOP_RESULTS)/3_place.odb --out build/signoff-early/etc_top

# -----------------------------------------------------------------------------
# ECO on the routed database
# -----------------------------------------------------------------------------
# Timing repair of ECO_SOURCE's 6_final.odb with signoff's parasitics, as
# variant ECO_VARIANT, then its final report and GDS. signoff judges it with
# -D variant=$(ECO_VARIANT).
ECO_SOURCE      ?= base
ECO_VARIANT     ?= eco
ECO_PARASITICS  ?= $(FLOW_ROOT)/build/signoff/etc_top/parasitics
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 8
ECO_HOLD_SETUP_MARGIN ?= 25
ECO_NEAR_UM     ?= 1
ECO_LEAF_REACH  ?= 0
ECO_PORT_SKEW   ?= 36
ECO_RELEAF_REACH ?= 30
ECO_ROUTE_ROUNDS ?= 6
ECO_FROM        := $(TOP_WORK)/results/asap7/etc_top/$(ECO_SOURCE)
ECO_TO          := $(TOP_WORK)/results/asap7/etc_top/$(ECO_VARIANT)

.PHONY: top-eco top-eco-stage
top-eco:
	rm -rf $(ECO_TO) && mkdir -p $(ECO_TO)
	cp $(ECO_FROM)/1_2_yosys.v $(ECO_FROM)/1_2_yosys.sdc $(ECO_FROM)/6_final.odb $(ECO_FROM)/6_final.sdc $(ECO_TO)/
	$(MAKE) --no-print-directory top-eco-stage FLOW_VARIANT=$(ECO_VARIANT)

top-eco-stage:
	$(call flow_run,etc_top,flow/etc_top/eco.tcl,eco) \
	  ECO_PARASITICS=$(ECO_PARASITICS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_SETUP_MARGIN=$(ECO_HOLD_SETUP_MARGIN) ECO_NEAR_UM=$(ECO_NEAR_UM) ECO_LEAF_REACH=$(ECO_LEAF_REACH) ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) \
	  ECO_PORT_SKEW=$(ECO_PORT_SKEW) ECO_RELEAF_REACH=$(ECO_RELEAF_REACH)
	cp $(TOP_WORK)/results/asap7/etc_top/$(FLOW_VARIANT)/6_1_fill.sdc $(TOP_WORK)/results/asap7/etc_top/$(FLOW_VARIANT)/6_final.sdc
	$(call flow_orfs,etc_top) do-6_report do-gds

# Vt swaps on the routed ECO result, with signoff's parasitics of it, as
# variant ECO_VT_VARIANT (flow/etc_top/eco_vt.tcl). No cell moves and no wire
# changes.
ECO_VT_SOURCE   ?= eco
ECO_VT_VARIANT  ?= eco_vt
ECO_VT_MARGIN   ?= 5
ECO_VT_HOLD_MARGIN ?= 20
ECO_VT_FROM     := $(TOP_WORK)/results/asap7/etc_top/$(ECO_VT_SOURCE)
ECO_VT_TO       := $(TOP_WORK)/results/asap7/etc_top/$(ECO_VT_VARIANT)

.PHONY: top-eco-vt top-eco-vt-stage
top-eco-vt:
	rm -rf $(ECO_VT_TO) && mkdir -p $(ECO_VT_TO)
	cp $(ECO_VT_FROM)/1_2_yosys.v $(ECO_VT_FROM)/1_2_yosys.sdc $(ECO_VT_FROM)/6_final.odb $(ECO_VT_FROM)/6_final.sdc $(ECO_VT_TO)/
	$(MAKE) --no-print-directory top-eco-vt-stage FLOW_VARIANT=$(ECO_VT_VARIANT)

top-eco-vt-stage:
	$(call flow_run,etc_top,flow/etc_top/eco_vt.tcl,eco_vt) \
	  ECO_PARASITICS=$(ECO_PARASITICS) ECO_VT_MARGIN=$(ECO_VT_MARGIN) ECO_VT_HOLD_MARGIN=$(ECO_VT_HOLD_MARGIN) CORNERS=slow
	cp $(TOP_WORK)/results/asap7/etc_top/$(FLOW_VARIANT)/6_1_fill.sdc $(TOP_WORK)/results/asap7/etc_top/$(FLOW_VARIANT)/6_final.sdc
	$(call flow_orfs,etc_top) do-6_report do-gds
