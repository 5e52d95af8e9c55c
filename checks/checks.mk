# PROJECT CHECKS
# Targets that sign-off does not measure. Each check prints one PASS or FAIL line and fails
# the target on FAIL. Databases default to the latest stage built.
CHECK_THREADS  ?= 4
CHECK_DIR      ?= build/checks
CHECK_OPENROAD  = openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_TILE_DIR ?= build/kf_tile
CHECK_BLOCK_DIR ?= build/kf_block
CHECK_HANDOFF_DIR ?= build/handoff

check_latest = $(firstword $(wildcard $(addprefix $(1)/,$(2))))
CHECK_TILE_ODB  ?= $(or $(call check_latest,$(CHECK_TILE_DIR),9_eco.odb 8_eco.odb 7_eco.odb 6_final.odb 5_route.odb 4_cts.odb 3_place.odb),$(CHECK_TILE_DIR)/3_place.odb)
CHECK_BLOCK_ODB ?= $(or $(call check_latest,$(CHECK_BLOCK_DIR),8_eco.odb 7_eco.odb 6_final.odb 5_route.odb 4_cts.odb 3_place.odb),$(CHECK_BLOCK_DIR)/3_place.odb)
CHECK_TILE_CTS  ?= $(or $(call check_latest,$(CHECK_TILE_DIR),9_eco.odb 8_eco.odb 7_eco.odb 6_final.odb 5_route.odb 4_cts.odb),$(CHECK_TILE_DIR)/4_cts.odb)
CHECK_BLOCK_CTS ?= $(or $(call check_latest,$(CHECK_BLOCK_DIR),8_eco.odb 7_eco.odb 6_final.odb 5_route.odb 4_cts.odb),$(CHECK_BLOCK_DIR)/4_cts.odb)

# The tile's timing models, one for each corner, and sign-off's extracted parasitics, which
# belong only to the final database (the block's is its ECO's).
CHECK_TILE_LIB_SS ?= $(CHECK_TILE_DIR)/views/kf_tile_SS.lib
CHECK_TILE_LIB_FF ?= $(CHECK_TILE_DIR)/views/kf_tile_FF.lib
check_final_spef = $(if $(or $(findstring 6_final,$(1)),$(findstring 7_eco,$(1)),$(findstring 8_eco,$(1)),$(findstring 9_eco,$(1))),$(wildcard build/signoff/$(2)/parasitics/$(3).spef))

.PHONY: checks checks-tile checks-block checks-self-test \
        check-slvt-tile check-slvt-block check-tile-outline check-block-outline \
        check-scan-tile check-scan-block check-clock-tile check-clock-block check-flat check-handoff-lef

checks: checks-tile checks-block check-handoff-lef

checks-tile: check-slvt-tile check-tile-outline check-scan-tile check-clock-tile

checks-block: check-slvt-block check-block-outline check-scan-block check-clock-block check-flat

# VT MIX
check-slvt-tile:
	CHECK_ODB=$(CHECK_TILE_ODB) $(CHECK_OPENROAD) checks/slvt_share.tcl

check-slvt-block:
	CHECK_ODB=$(CHECK_BLOCK_ODB) $(CHECK_OPENROAD) checks/slvt_share.tcl

# OUTLINES
# Tile utilization is a placement figure, so it is read on the placed tile.
check-tile-outline:
	CHECK_ODB=$(CHECK_TILE_DIR)/3_place.odb $(CHECK_OPENROAD) checks/tile_outline.tcl

check-block-outline:
	CHECK_ODB=$(CHECK_BLOCK_ODB) $(CHECK_OPENROAD) checks/block_outline.tcl

# SCAN SHIFT
check-scan-tile:
	CHECK_THREADS=$(CHECK_THREADS) python3 checks/scan_shift.py kf_tile $(CHECK_TILE_ODB) --work $(CHECK_DIR)/scan

check-scan-block:
	CHECK_THREADS=$(CHECK_THREADS) python3 checks/scan_shift.py kf_block $(CHECK_BLOCK_ODB) \
	  --tile-odb $(CHECK_TILE_ODB) --work $(CHECK_DIR)/scan

# CLOCK TREE
# One corner a session.
# Each corner runs even when the other fails, and the target fails if either does.
check-clock-tile:
	status=0; \
	CHECK_CORNER=SS CHECK_ODB=$(CHECK_TILE_CTS) \
	  CHECK_SPEF=$(call check_final_spef,$(CHECK_TILE_CTS),kf_tile,SS) $(CHECK_OPENROAD) checks/clock_tree.tcl || status=1; \
	CHECK_CORNER=FF CHECK_ODB=$(CHECK_TILE_CTS) \
	  CHECK_SPEF=$(call check_final_spef,$(CHECK_TILE_CTS),kf_tile,FF) $(CHECK_OPENROAD) checks/clock_tree.tcl || status=1; \
	exit $$status

check-clock-block:
	status=0; \
	CHECK_CORNER=SS CHECK_ODB=$(CHECK_BLOCK_CTS) CHECK_TILE_LIB=$(CHECK_TILE_LIB_SS) \
	  CHECK_SPEF=$(call check_final_spef,$(CHECK_BLOCK_CTS),kf_block,SS) $(CHECK_OPENROAD) checks/clock_tree.tcl || status=1; \
	CHECK_CORNER=FF CHECK_ODB=$(CHECK_BLOCK_CTS) CHECK_TILE_LIB=$(CHECK_TILE_LIB_FF) \
	  CHECK_SPEF=$(call check_final_spef,$(CHECK_BLOCK_CTS),kf_block,FF) $(CHECK_OPENROAD) checks/clock_tree.tcl || status=1; \
	exit $$status

# FLAT TIMING
check-flat:
	status=0; \
	CHECK_TILE_LIB=$(CHECK_TILE_LIB_SS) CHECK_WORK=$(CHECK_DIR)/flat tclsh checks/flat_timing.tcl SS || status=1; \
	CHECK_TILE_LIB=$(CHECK_TILE_LIB_FF) CHECK_WORK=$(CHECK_DIR)/flat tclsh checks/flat_timing.tcl FF || status=1; \
	exit $$status

# HAND-OFF ABSTRACTS
# Both LEFs as the chip reads them, from the hand-off folder.
check-handoff-lef: $(CHECK_HANDOFF_DIR)/kf_tile/kf_tile.lef $(CHECK_HANDOFF_DIR)/kf_block/kf_block.lef
	CHECK_TILE_LEF=$(CHECK_HANDOFF_DIR)/kf_tile/kf_tile.lef CHECK_BLOCK_LEF=$(CHECK_HANDOFF_DIR)/kf_block/kf_block.lef \
	  $(CHECK_OPENROAD) checks/handoff_lef.tcl

# SELF-TEST
# Every check must refuse its broken input.
checks-self-test:
	CHECK_THREADS=$(CHECK_THREADS) CHECK_TILE_ODB=$(CHECK_TILE_DIR)/3_place.odb \
	  CHECK_BLOCK_ODB=$(CHECK_BLOCK_DIR)/3_place.odb tests/checks/self_test.sh $(CHECK_DIR)/self_test
