# SETTINGS
HANDOFF_DIR     ?= build/handoff
HANDOFF_TILE     = $(HANDOFF_DIR)/kf_tile
HANDOFF_BLOCK    = $(HANDOFF_DIR)/kf_block
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS  = SS TT FF
HANDOFF_OPENROAD = BLOCK_DIR=$(BLOCK_DIR) HANDOFF_BLOCK=$(HANDOFF_BLOCK) TILE_LEF=$(TILE_FINAL_LEF) \
                   TILE_LIB_SLOW=$(TILE_FINAL_SLOW) TILE_LIB_FAST=$(TILE_FINAL_FAST) \
                   openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

HANDOFF_TILE_VIEWS  = $(addprefix $(HANDOFF_TILE)/,kf_tile.gds kf_tile.lef $(foreach corner,$(HANDOFF_CORNERS),kf_tile_$(corner).lib))
HANDOFF_BLOCK_VIEWS = $(addprefix $(HANDOFF_BLOCK)/,kf_block.gds kf_block.lef kf_block.v kf_block_pg.v \
                      $(foreach corner,$(HANDOFF_CORNERS),kf_block_$(corner).spef) kf_block_func.sdc kf_block_shift.sdc)

HANDOFF_SESSION  = flow/kf_block/corners.tcl flow/kf_block/libraries.tcl flow/common/libraries.tcl \
                   $(TILE_FINAL_LEF) $(TILE_FINAL_SLOW) $(TILE_FINAL_FAST)
HANDOFF_IN_views = $(HANDOFF_SESSION) flow/handoff/block_views.tcl flow/kf_block/parasitics.tcl
HANDOFF_IN_sdc   = $(HANDOFF_SESSION) flow/handoff/block_sdc.tcl flow/handoff/sdc_read.tcl flow/common/strict_log.tcl \
                   constraints/kf_block_func.sdc constraints/kf_block_shift.sdc /opt/signoff/sdc.tcl

.PHONY: handoff
handoff: $(HANDOFF_TILE_VIEWS) $(HANDOFF_BLOCK_VIEWS)

# STAMPS
$(HANDOFF_BLOCK)/%.inputs.sha: FORCE
	$(call stamp,$(HANDOFF_IN_$*),$(BLOCK_TOOLS))
$(HANDOFF_BLOCK)/views.inputs.sha $(HANDOFF_BLOCK)/sdc.inputs.sha: $(TILE_FINAL_LEF) $(TILE_FINAL_SLOW) $(TILE_FINAL_FAST)

# TILE
# GDS, abstract and Liberty at each corner, as the tile's own rules build them.
$(HANDOFF_TILE)/%: $(TILE_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# BLOCK
$(HANDOFF_BLOCK)/kf_block.gds: $(BLOCK_DIR)/8_eco.gds
	@mkdir -p $(@D)
	cp $< $@

# Abstract, netlists and parasitics from the block's last database in one session. The
# abstract is written last, so a session that stops leaves no target behind it.
$(HANDOFF_BLOCK)/kf_block.lef: $(BLOCK_DIR)/8_eco.odb $(HANDOFF_BLOCK)/views.inputs.sha
	rm -f $@
	$(HANDOFF_OPENROAD) -log $(HANDOFF_BLOCK)/views.log flow/handoff/block_views.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_BLOCK)/views.log; exit 1; }
	test -s $@
$(HANDOFF_BLOCK)/kf_block.v $(HANDOFF_BLOCK)/kf_block_pg.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BLOCK)/kf_block_$(corner).spef): \
  $(HANDOFF_BLOCK)/kf_block.lef ;

# Constraints of both modes, then each read back alone, without the sign-off helper.
$(HANDOFF_BLOCK)/kf_block_func.sdc: $(BLOCK_DIR)/8_eco.odb $(HANDOFF_BLOCK)/kf_block_SS.spef $(HANDOFF_BLOCK)/sdc.inputs.sha
	rm -f $(HANDOFF_BLOCK)/kf_block_*.sdc
	$(HANDOFF_OPENROAD) -log $(HANDOFF_BLOCK)/sdc.log flow/handoff/block_sdc.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_BLOCK)/sdc.log; rm -f $(HANDOFF_BLOCK)/kf_block_*.sdc; exit 1; }
	for mode in func shift; do \
	  HANDOFF_MODE=$$mode $(HANDOFF_OPENROAD) -log $(HANDOFF_BLOCK)/sdc_$$mode.log flow/handoff/sdc_read.tcl > /dev/null \
	    || { tail -5 $(HANDOFF_BLOCK)/sdc_$$mode.log; rm -f $(HANDOFF_BLOCK)/kf_block_*.sdc; exit 1; }; \
	done
	grep -h '^handoff:' $(HANDOFF_BLOCK)/sdc.log $(HANDOFF_BLOCK)/sdc_func.log $(HANDOFF_BLOCK)/sdc_shift.log
$(HANDOFF_BLOCK)/kf_block_shift.sdc: $(HANDOFF_BLOCK)/kf_block_func.sdc ;
