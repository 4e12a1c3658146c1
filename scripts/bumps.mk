# =============================================================================
# bumps.mk: IR feed points of the top and the tile
# =============================================================================

# Included by the top-level Makefile, after flow/flow.mk.
#
#   bumps            write signoff/etc_top.bumps.toml and etc_tile.bumps.toml
#   bumps-check      both files equal a fresh generation from the databases
#   bumps-selftest   bumps-check fails on a wrong die and on a moved point

PYTHON          ?= python3
BUMPS_OUT       := build/bumps
BUMPS_TOP_ODB   ?= build/flow/etc_top/results/asap7/etc_top/$(FLOW_VARIANT)/2_floorplan.odb
BUMPS_TILE_ODB  ?= build/flow/etc_tile/results/asap7/etc_tile/$(FLOW_VARIANT)/6_final.odb
BUMPS_SOURCES    = $(PYTHON) scripts/bump_sources.py --tile-odb $(BUMPS_TILE_ODB)

.PHONY: bumps bumps-check bumps-selftest

bumps:
	$(BUMPS_SOURCES) --top-odb $(BUMPS_TOP_ODB)

bumps-check:
	$(BUMPS_SOURCES) --top-odb $(BUMPS_TOP_ODB) --check

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------
# The wrong die is the top's database narrowed and lowered by one bump pitch.
# The moved point is the first VDD point of each file, shifted 3 um across
# its wire: east off the top's M9 strap, north off the tile's M6 pin.
BUMPS_BAD := $(BUMPS_OUT)/selftest

bumps-selftest:
	@rm -rf $(BUMPS_BAD)
	@mkdir -p $(BUMPS_BAD)
	@printf '%s\n' \
	  'read_db $(BUMPS_TOP_ODB)' \
	  'set die [[ord::get_db_block] getDieArea]' \
	  '[ord::get_db_block] setDieArea [odb::new_Rect 0 0 [expr {[$$die xMax] - 50000}] [expr {[$$die yMax] - 50000}]]' \
	  'write_db $(BUMPS_BAD)/wrong_die.odb' >$(BUMPS_BAD)/wrong_die.tcl
	@openroad -no_splash -no_init -threads 1 -exit $(BUMPS_BAD)/wrong_die.tcl >$(BUMPS_BAD)/wrong_die_odb.log 2>&1 \
	  || { echo "SELFTEST FAIL no database with a wrong die, see $(BUMPS_BAD)/wrong_die_odb.log"; exit 1; }
	@log=$(BUMPS_BAD)/wrong_die.log; \
	if $(BUMPS_SOURCES) --top-odb $(BUMPS_BAD)/wrong_die.odb --check >$$log 2>&1; then \
	  echo "SELFTEST FAIL bumps-check passed a database with a wrong die"; exit 1; \
	fi; \
	grep "'# die .*' where a fresh generation has '# die .*'" $$log \
	  || { echo "SELFTEST FAIL bumps-check failed for another reason, see $$log"; exit 1; }
	@for case in "etc_top 1" "etc_tile 2"; do \
	  set -- $$case; \
	  $(PYTHON) -c 'import re, sys; \
	    text = open(sys.argv[1]).read(); \
	    at = re.search(r"sources\.VDD = \[\s*\[\"M\d\", ([\d.]+), ([\d.]+)\]", text); \
	    index = int(sys.argv[3]); \
	    moved = repr(round(float(at[index]) + 3.0, 3)); \
	    open(sys.argv[2], "w").write(text[:at.start(index)] + moved + text[at.end(index):])' \
	    signoff/$$1.bumps.toml $(BUMPS_BAD)/$$1.bumps.toml $$2 || exit 1; \
	done
	@log=$(BUMPS_BAD)/moved.log; \
	if $(BUMPS_SOURCES) --top-odb $(BUMPS_TOP_ODB) --top-file $(BUMPS_BAD)/etc_top.bumps.toml \
	     --tile-file $(BUMPS_BAD)/etc_tile.bumps.toml --check >$$log 2>&1; then \
	  echo "SELFTEST FAIL bumps-check passed a point moved off its strap"; exit 1; \
	fi; \
	grep 'etc_top.bumps.toml: VDD point .* lies on no M9 wire of VDD' $$log \
	  && grep 'etc_tile.bumps.toml: VDD point .* lies on no M6 wire of VDD' $$log \
	  || { echo "SELFTEST FAIL bumps-check failed for another reason, see $$log"; exit 1; }
	@echo "SELFTEST PASS bumps-check fails on a wrong die and on a point moved off its strap"
