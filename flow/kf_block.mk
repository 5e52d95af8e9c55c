BLOCK_DIR       ?= build/kf_block
TILE_TOP_RTL        ?= rtl/kf_tile.sv
BLOCK_RTL       ?= $(filter-out $(TILE_TOP_RTL),$(shell tclsh flow/common/rtl_files.tcl rtl kf_block kf_tile)) \
                   $(BLOCK_DIR)/kf_tile_ports.sv
TILE_DIR        ?= $(or $(TILE_BUILD),build/kf_tile)
# The block is built on the tile's global-route views, so that it can be placed and routed
# while the tile routes (the abstract equals the routed tile's), and is signed off on the
# routed tile's views (signoff/kf_block.toml). Five threads leave ten to the tile's router.
TILE_LEF        ?= $(TILE_DIR)/views_grt/kf_tile.lef
TILE_LIB_SLOW   ?= $(TILE_DIR)/views_grt/kf_tile_SS.lib
BLOCK_THREADS   ?= 5
ORFS_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

BLOCK_TOOLS     := $(shell yosys -V 2>&1 | head -1; openroad -version 2>&1 | tail -1)
BLOCK_SETTINGS   = BLOCK_THREADS=$(BLOCK_THREADS) TILE_LEF=$(TILE_LEF) TILE_LIB_SLOW=$(TILE_LIB_SLOW) $(BLOCK_TOOLS)

.PHONY: kf_block kf_block-synth kf_block-floorplan kf_block-place kf_block-timing kf_block-check \
        kf_block-check-bad kf_block-picture FORCE

kf_block: kf_block-place

# STAMPS
# A stamp changes only when the sha256 of its inputs and settings changes, so a fresh
# checkout with new file dates reuses the build folder. The tile's views come from the tile's
# own rules. Before they exist, TILE_LEF can name a provisional abstract, and an empty
# TILE_LIB_SLOW leaves the tile untimed, which the timing reports then list. A named input
# that is missing fails the stamp, and with it the stage.
define stamp
	@mkdir -p $(@D)
	@set -o pipefail; { sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS     = $(BLOCK_RTL) flow/common/rtl_files.tcl flow/kf_block/config.mk
BLOCK_COMMON     = flow/kf_block/libraries.tcl flow/kf_block/parasitics.tcl flow/common/libraries.tcl flow/common/checks.tcl \
                   flow/common/strict_log.tcl $(TILE_LEF) $(TILE_LIB_SLOW)
FLOORPLAN_INPUTS = $(BLOCK_COMMON) flow/kf_block/floorplan.tcl flow/kf_block/pdn.tcl \
                   flow/common/scan_swap.tcl flow/kf_block/check_floorplan.tcl
PLACE_INPUTS     = $(BLOCK_COMMON) flow/kf_block/place.tcl flow/kf_block/scan_stitch.tcl \
                   flow/kf_block/check_constraints.tcl flow/kf_block/check_floorplan.tcl \
                   constraints/kf_block_func.sdc /opt/signoff/sdc.tcl
TIMING_INPUTS    = $(BLOCK_COMMON) flow/kf_block/timing.tcl flow/kf_block/check_constraints.tcl \
                   constraints/kf_block_func.sdc constraints/kf_block_shift.sdc /opt/signoff/sdc.tcl

$(BLOCK_DIR)/synth.inputs.sha: $(BLOCK_DIR)/kf_tile_ports.sv FORCE
	$(call stamp,$(SYNTH_INPUTS),$(ORFS_DONT_USE) $(BLOCK_TOOLS))
$(BLOCK_DIR)/floorplan.inputs.sha: $(TILE_LEF) $(TILE_LIB_SLOW) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(BLOCK_SETTINGS))
$(BLOCK_DIR)/place.inputs.sha: $(TILE_LEF) $(TILE_LIB_SLOW) FORCE
	$(call stamp,$(PLACE_INPUTS),$(BLOCK_SETTINGS))
$(BLOCK_DIR)/timing.inputs.sha: $(TILE_LEF) $(TILE_LIB_SLOW) FORCE
	$(call stamp,$(TIMING_INPUTS),$(BLOCK_SETTINGS))
$(BLOCK_DIR)/picture.inputs.sha: $(TILE_LEF) FORCE
	$(call stamp,flow/kf_block/picture.py $(TILE_LEF),)

# SYNTHESIS
# The block sees the tile through its port list only, so the tile's units never enter here.
$(BLOCK_DIR)/kf_tile_ports.sv: FORCE
	@mkdir -p $(@D)
	@awk '/^module kf_tile/ {keep = 1} keep {print} keep && /^\);/ {print "endmodule"; exit}' $(TILE_TOP_RTL) > $@.new
	@grep -q endmodule $@.new || { echo "no kf_tile port list in $(TILE_TOP_RTL)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ORFS_BLOCK = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/kf_block/config.mk \
             WORK_HOME=$(CURDIR)/$(BLOCK_DIR)/orfs FLOW_VARIANT=base NUM_CORES=$(BLOCK_THREADS) \
             BLOCK_VERILOG_FILES="$(addprefix $(CURDIR)/,$(BLOCK_RTL))" \
             BLOCK_SDC=$(CURDIR)/constraints/kf_block_func.sdc \
             DONT_USE_CELLS="$(ORFS_DONT_USE)"

kf_block-synth: $(BLOCK_DIR)/1_synth.v
$(BLOCK_DIR)/1_synth.v: $(BLOCK_DIR)/synth.inputs.sha
	rm -rf $(BLOCK_DIR)/orfs
	TMPDIR=/tmp $(ORFS_BLOCK) $(CURDIR)/$(BLOCK_DIR)/orfs/results/asap7/kf_block/base/1_2_yosys.v
	cp $(BLOCK_DIR)/orfs/results/asap7/kf_block/base/1_2_yosys.v $@
	cp $(BLOCK_DIR)/orfs/reports/asap7/kf_block/base/synth_stat.txt $(BLOCK_DIR)/1_synth_stat.txt

# PHYSICAL STAGES
OPENROAD_BLOCK = BLOCK_DIR=$(BLOCK_DIR) TILE_LEF=$(TILE_LEF) TILE_LIB_SLOW="$(TILE_LIB_SLOW)" \
                 BLOCK_THREADS=$(BLOCK_THREADS) openroad -no_init -no_splash -exit -threads $(BLOCK_THREADS)

kf_block-floorplan: $(BLOCK_DIR)/2_floorplan.odb
$(BLOCK_DIR)/2_floorplan.odb: $(BLOCK_DIR)/1_synth.v $(BLOCK_DIR)/floorplan.inputs.sha
	$(OPENROAD_BLOCK) -log $(BLOCK_DIR)/2_floorplan.log flow/kf_block/floorplan.tcl

kf_block-place: $(BLOCK_DIR)/3_place.odb
$(BLOCK_DIR)/3_place.odb: $(BLOCK_DIR)/2_floorplan.odb $(BLOCK_DIR)/place.inputs.sha
	$(OPENROAD_BLOCK) -log $(BLOCK_DIR)/3_place.log flow/kf_block/place.tcl

kf_block-timing: $(BLOCK_DIR)/3_place_func.rpt $(BLOCK_DIR)/3_place_shift.rpt
$(BLOCK_DIR)/3_place_%.rpt: $(BLOCK_DIR)/3_place.odb $(BLOCK_DIR)/timing.inputs.sha
	TIMING_MODE=$* $(OPENROAD_BLOCK) -log $(BLOCK_DIR)/3_place_$*.log flow/kf_block/timing.tcl

# CHECKS
kf_block-check: $(BLOCK_DIR)/3_place.odb
	CHECK_STAGE=place CHECK_DB=$(BLOCK_DIR)/3_place.odb $(OPENROAD_BLOCK) -log $(BLOCK_DIR)/check_floorplan.log \
	  flow/kf_block/check_floorplan.tcl

# The check must refuse each deliberately broken copy of the floorplan.
kf_block-check-bad: $(BLOCK_DIR)/2_floorplan.odb
	CHECK_DB=$(BLOCK_DIR)/2_floorplan.odb $(OPENROAD_BLOCK) -log $(BLOCK_DIR)/check_floorplan_bad.log \
	  tests/flow/kf_block_check_bad.tcl

# LAYOUT PICTURE
kf_block-picture: $(BLOCK_DIR)/3_place.png
$(BLOCK_DIR)/3_place.png: $(BLOCK_DIR)/3_place.odb $(BLOCK_DIR)/picture.inputs.sha
	echo 'read_db $(BLOCK_DIR)/3_place.odb; write_def $(BLOCK_DIR)/3_place.def' | openroad -no_init -no_splash -exit
	klayout -zz -rd def_file=$(BLOCK_DIR)/3_place.def -rd tile_lef=$(TILE_LEF) -rd png=$@ \
	  -rd width=2400 -rd height=1040 -r flow/kf_block/picture.py
