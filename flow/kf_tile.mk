# SETTINGS
TILE_BUILD   ?= build/kf_tile
TILE_THREADS ?= 8
TILE_SIGNOFF ?= signoff/kf_tile.toml
TILE_RTL     := $(shell tclsh flow/common/rtl_files.tcl rtl kf_tile)
# The platform overwrites DONT_USE_CELLS, so it goes on make's command line. DFFHQx4 has no
# scan twin.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TILE_OPENROAD = TILE_BUILD=$(TILE_BUILD) TILE_THREADS=$(TILE_THREADS) \
  openroad -no_init -no_splash -exit -threads $(TILE_THREADS)
TILE_TOOLS   := $(shell yosys -V 2>&1 | head -1; openroad -version 2>&1 | tail -1)

TILE_COMMON       = flow/kf_tile/settings.tcl flow/common/libraries.tcl flow/common/strict_log.tcl \
                    flow/common/checks.tcl constraints/kf_tile_func.sdc constraints/kf_tile_shift.sdc \
                    constraints/kf_tile_ports.sdc /opt/signoff/sdc.tcl
TILE_IN_synth     = $(TILE_RTL) flow/kf_tile/config.mk constraints/kf_tile_func.sdc
TILE_IN_floorplan = $(TILE_COMMON) flow/kf_tile/floorplan.tcl
TILE_IN_scan      = $(TILE_COMMON) flow/kf_tile/scan.tcl flow/common/scan_swap.tcl
TILE_IN_global    = $(TILE_COMMON) flow/kf_tile/global_place.tcl flow/common/scan_stitch.tcl
TILE_IN_detail    = $(TILE_COMMON) flow/kf_tile/detail_place.tcl flow/common/report.tcl
TILE_IN_check     = $(TILE_COMMON) flow/check_floorplan.tcl flow/common/synchronizers.tcl \
                    tests/flow/check_floorplan_bad.tcl tests/flow/bad_case.tcl
TILE_IN_early     = $(TILE_COMMON) $(TILE_SIGNOFF)
TILE_IN_picture   = flow/common/picture.tcl

.PHONY: tile-synth tile-floorplan tile-place tile-check tile-picture ci-tile FORCE
tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-place: $(TILE_BUILD)/3_place.odb
tile-check: $(TILE_BUILD)/check_3_place.ok $(TILE_BUILD)/bad_3_place.ok
tile-picture: $(TILE_BUILD)/3_place.png

# CI stops after global placement with the chains stitched.
ci-tile: $(TILE_BUILD)/check_3_1_global.ok $(TILE_BUILD)/bad_3_1_global.ok $(TILE_BUILD)/early_3_1_global.ok

# STAMPS
# A stamp is rewritten only when the sha256 of its stage's inputs changes, so the fresh file
# dates of a new checkout rebuild nothing. A missing input fails the stamp, and with it the stage.
FORCE:

$(TILE_BUILD)/%.inputs.sha: FORCE
	@mkdir -p $(@D)/logs
	@set -o pipefail; { sha256sum $(TILE_IN_$*) && echo '$(TILE_THREADS) $(TILE_TOOLS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/synth.inputs.sha
	@test -n "$(TILE_RTL)" || { echo "kf_tile: no RTL file list"; exit 1; }
	rm -rf $(TILE_BUILD)/orfs
	TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/kf_tile/config.mk) \
	  WORK_HOME=$(abspath $(TILE_BUILD)/orfs) NUM_CORES=$(TILE_THREADS) \
	  TILE_VERILOG_FILES="$(abspath $(TILE_RTL))" TILE_SYNTH_SDC=$(abspath constraints/kf_tile_func.sdc) \
	  DONT_USE_CELLS="$(TILE_DONT_USE)" \
	  $(abspath $(TILE_BUILD)/orfs/results/asap7/kf_tile/base/1_2_yosys.v) > $(TILE_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/1_synth.log; exit 1; }
	cp $(TILE_BUILD)/orfs/results/asap7/kf_tile/base/1_2_yosys.v $@
	cp $(TILE_BUILD)/orfs/reports/asap7/kf_tile/base/synth_stat.txt $(TILE_BUILD)/logs/1_synth_stat.txt

# PHYSICAL STAGES
define tile_stage
$(TILE_BUILD)/$(1): $(TILE_BUILD)/$(2).inputs.sha $(TILE_BUILD)/$(3)
	$(TILE_OPENROAD) $(4) > $(TILE_BUILD)/logs/$(2).log 2>&1 || { tail -20 $(TILE_BUILD)/logs/$(2).log; exit 1; }
endef
$(eval $(call tile_stage,2_1_floorplan.odb,floorplan,1_synth.v,flow/kf_tile/floorplan.tcl))
$(eval $(call tile_stage,2_floorplan.odb,scan,2_1_floorplan.odb,flow/kf_tile/scan.tcl))
$(eval $(call tile_stage,3_1_global.odb,global,2_floorplan.odb,flow/kf_tile/global_place.tcl))
$(eval $(call tile_stage,3_place.odb,detail,3_1_global.odb,flow/kf_tile/detail_place.tcl))

# CHECKS
$(TILE_BUILD)/check_%.ok: $(TILE_BUILD)/check.inputs.sha $(TILE_BUILD)/%.odb
	TILE_CHECK_ODB=$(TILE_BUILD)/$*.odb $(TILE_OPENROAD) flow/check_floorplan.tcl > $(TILE_BUILD)/logs/check_$*.log 2>&1 \
	  || { cat $(TILE_BUILD)/logs/check_$*.log; exit 1; }
	cp $(TILE_BUILD)/logs/check_$*.log $@

# The check must refuse each deliberately broken copy of the placed tile.
$(TILE_BUILD)/bad_%.ok: $(TILE_BUILD)/check.inputs.sha $(TILE_BUILD)/%.odb
	TILE_BUILD=$(TILE_BUILD) TILE_THREADS=$(TILE_THREADS) TILE_CHECK_SOURCE=$(TILE_BUILD)/$*.odb \
	  tclsh tests/flow/check_floorplan_bad.tcl > $(TILE_BUILD)/logs/bad_$*.log 2>&1 \
	  || { cat $(TILE_BUILD)/logs/bad_$*.log; exit 1; }
	cp $(TILE_BUILD)/logs/bad_$*.log $@

$(TILE_BUILD)/early_%.ok: $(TILE_BUILD)/early.inputs.sha $(TILE_BUILD)/%.odb
	signoff run $(TILE_SIGNOFF) --early $(TILE_BUILD)/$*.odb > $(TILE_BUILD)/logs/early_$*.log 2>&1 \
	  || { cat $(TILE_BUILD)/logs/early_$*.log; exit 1; }
	cp $(TILE_BUILD)/logs/early_$*.log $@

# PICTURE
$(TILE_BUILD)/3_place.png: $(TILE_BUILD)/picture.inputs.sha $(TILE_BUILD)/3_place.odb
	rm -f $@
	PICTURE_ODB=$(TILE_BUILD)/3_place.odb PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash flow/common/picture.tcl > $(TILE_BUILD)/logs/picture.log 2>&1
	test -s $@
