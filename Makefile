# Heilbronn-KF build: RTL checks, both levels' physical flow and the hand-off views.
SHELL := /bin/bash
export TMPDIR ?= /tmp

.DEFAULT_GOAL := all
.PHONY: all ci test model-test make-order bench-tile bench-block early-block signoff clean handoff

include flow/kf_tile.mk
-include flow/kf_tile_back.mk
include flow/kf_block.mk
-include flow/kf_block_back.mk
include tests/xprop/xprop.mk
include checks/checks.mk
include tests/unit/unit.mk
include flow/handoff.mk

# FULL BUILD
all: tile-place kf_block-place

# CHECKS ON EVERY LANDING
model-test:
	python3 model/test_kf_model.py

# Every build product that a stage's stamp hashes is made before the stamp (a dry run from an
# empty folder), and the check refuses a Makefile without the block's wait for the tile's views.
make-order:
	python3 tests/flow/make_order.py
	python3 tests/flow/make_order.py --self-test

bench-tile:
	signoff run signoff/kf_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_tile

bench-block:
	signoff run signoff/kf_block.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_block

early-block: $(BLOCK_DIR)/1_synth.v $(TILE_BUILD)/views_placed/kf_tile.lef
	signoff run signoff/kf_block.toml --early $(BLOCK_DIR)/1_synth.v -D tile_lef=$(TILE_BUILD)/views_placed/kf_tile.lef \
	  --out build/signoff/early_block

ci: model-test make-order unit bench-tile bench-block ci-tile early-block

test: ci

# FULL SIGN-OFF
# Every level from the committed files to GDS, the sign-off command on each, then the
# project's own checks. Each run keeps going past a failure so that every miss is reported.
signoff: tile-gds tile-views kf_block-eco kf_block-gds
	status=0; \
	signoff run signoff/kf_tile.toml --out build/signoff/kf_tile || status=1; \
	signoff run signoff/kf_block.toml --out build/signoff/kf_block || status=1; \
	$(MAKE) -k checks xprop checks-self-test xprop-self-test || status=1; \
	exit $$status

clean:
	rm -rf build/*

# The block's early run needs the tile's outline and pins; in CI the tile is only placed.
$(TILE_BUILD)/views_placed/kf_tile.lef: $(TILE_BUILD)/3_place.odb flow/kf_tile/abstract.tcl
	ABSTRACT_STAGE=3_place ABSTRACT_FOLDER=views_placed $(TILE_OPENROAD) flow/kf_tile/abstract.tcl \
	  > $(TILE_BUILD)/logs/abstract_placed.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/abstract_placed.log; exit 1; }
