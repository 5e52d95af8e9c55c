TILE_LIB_FAST ?= $(TILE_DIR)/views_grt/kf_tile_FF.lib
TILE_GDS      ?= $(TILE_DIR)/views/kf_tile.gds
TILE_GDS_LEF  ?= $(TILE_DIR)/views/kf_tile.lef
# The ECO, the block's last stage, times the block on the routed tile's views.
TILE_FINAL_LEF  ?= $(TILE_DIR)/views/kf_tile.lef
TILE_FINAL_SLOW ?= $(TILE_DIR)/views/kf_tile_SS.lib
TILE_FINAL_FAST ?= $(TILE_DIR)/views/kf_tile_FF.lib
BLOCK_GDS_EMPTY ?= fake.*
BLOCK_PLATFORM = $(FLOW_HOME)/platforms/asap7
BLOCK_CELL_LEFS = $(BLOCK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,L R SL,$(BLOCK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(foreach sram,fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64,$(BLOCK_PLATFORM)/lef/$(sram).lef)
BLOCK_CELL_GDS  = $(foreach vt,L R SL,$(BLOCK_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

BACK_SETTINGS = $(BLOCK_SETTINGS) TILE_LIB_FAST=$(TILE_LIB_FAST)
BACK_COMMON   = flow/kf_block/corners.tcl flow/kf_block/libraries.tcl flow/common/libraries.tcl flow/kf_block/parasitics.tcl flow/kf_block/check_constraints.tcl \
                flow/common/strict_log.tcl flow/common/checks.tcl flow/common/report.tcl \
                constraints/kf_block_func.sdc /opt/signoff/sdc.tcl $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST)
BACK_IN_cts   = $(BACK_COMMON) flow/kf_block/cts.tcl
BACK_IN_grt   = $(BACK_COMMON) flow/kf_block/global_route.tcl
BACK_IN_route = $(BACK_COMMON) flow/kf_block/detail_route.tcl
BACK_IN_final = $(BACK_COMMON) flow/kf_block/finish.tcl
BACK_IN_gds   = $(BLOCK_CELL_LEFS) $(BLOCK_CELL_GDS) $(TILE_GDS_LEF) $(TILE_GDS) $(BLOCK_PLATFORM)/KLayout/asap7.lyt \
                $(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py
BACK_IN_rebind = flow/kf_block/rebind.tcl $(TILE_FINAL_LEF) $(BLOCK_CELL_LEFS)
BACK_IN_eco   = $(filter-out $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST),$(BACK_COMMON)) \
                $(TILE_FINAL_LEF) $(TILE_FINAL_SLOW) $(TILE_FINAL_FAST) flow/kf_block/eco.tcl flow/common/wire_types.tcl \
                flow/common/eco_route.tcl flow/common/eco_check.tcl flow/kf_block/eco_setup.tcl
BACK_IN_eco2  = $(filter-out flow/kf_block/eco.tcl,$(BACK_IN_eco)) flow/kf_block/eco2.tcl
BACK_IN_picture = flow/kf_block/route_picture.tcl


.PHONY: kf_block-cts kf_block-grt kf_block-route kf_block-final kf_block-gds kf_block-eco kf_block-route-picture
kf_block-cts: $(BLOCK_DIR)/4_cts.odb
kf_block-grt: $(BLOCK_DIR)/5_1_grt.odb
kf_block-route: $(BLOCK_DIR)/5_route.odb
kf_block-final: $(BLOCK_DIR)/6_final.odb
kf_block-gds: $(BLOCK_DIR)/8_eco.gds
kf_block-route-picture: $(BLOCK_DIR)/8_eco.png

# STAMPS
$(BLOCK_DIR)/back_%.inputs.sha: FORCE
	$(call stamp,$(BACK_IN_$*),$(BACK_SETTINGS))
# The tile's views are built by the tile's rules before the stages that read them: the
# global-route views, all three, before the clock tree and routing stages, and the routed
# tile's views before the ECO.
$(foreach stage,cts grt route final,$(BLOCK_DIR)/back_$(stage).inputs.sha): $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST)
$(BLOCK_DIR)/back_eco.inputs.sha: $(TILE_FINAL_LEF) $(TILE_FINAL_SLOW) $(TILE_FINAL_FAST)
$(BLOCK_DIR)/back_eco2.inputs.sha: $(TILE_FINAL_LEF) $(TILE_FINAL_SLOW) $(TILE_FINAL_FAST)
$(BLOCK_DIR)/back_rebind.inputs.sha: $(TILE_FINAL_LEF)
$(BLOCK_DIR)/back_gds.inputs.sha: $(TILE_GDS) $(TILE_GDS_LEF)

# CLOCK TREE AND ROUTING
# Each stage reads the previous stage's database and writes its own.
define block_back_stage
$(BLOCK_DIR)/$(1): $(BLOCK_DIR)/$(3) $(BLOCK_DIR)/back_$(2).inputs.sha
	@mkdir -p $(BLOCK_DIR)/reports
	TILE_LIB_FAST=$(TILE_LIB_FAST) $(OPENROAD_BLOCK) -log $(BLOCK_DIR)/$(basename $(1)).log $(4)
endef

# Detailed routing is most of the block's run and has the machine to itself after the tile's
# ECOs, so it gets more threads; the count is in its stamp.
BLOCK_ROUTE_THREADS ?= 7
$(BLOCK_DIR)/back_route.inputs.sha: private BLOCK_THREADS = $(BLOCK_ROUTE_THREADS)
$(BLOCK_DIR)/5_route.odb: $(BLOCK_DIR)/5_1_grt.odb $(BLOCK_DIR)/back_route.inputs.sha
	TILE_LIB_FAST=$(TILE_LIB_FAST) BLOCK_DIR=$(BLOCK_DIR) TILE_LEF=$(TILE_LEF) TILE_LIB_SLOW="$(TILE_LIB_SLOW)" \
	  BLOCK_THREADS=$(BLOCK_ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(BLOCK_ROUTE_THREADS) \
	  -log $(BLOCK_DIR)/5_route.log flow/kf_block/detail_route.tcl

$(eval $(call block_back_stage,4_cts.odb,cts,3_place.odb,flow/kf_block/cts.tcl))
$(eval $(call block_back_stage,5_1_grt.odb,grt,4_cts.odb,flow/kf_block/global_route.tcl))
$(eval $(call block_back_stage,6_final.odb,final,5_route.odb,flow/kf_block/finish.tcl))
$(BLOCK_DIR)/6_final.def $(BLOCK_DIR)/6_final.v: $(BLOCK_DIR)/6_final.odb ;

# GDS
# From the second ECO's database, the block's last. The technology file names its LEFs relative to the DEF's folder, or the stream loses its vias
# with only a warning. The SRAMs have no layout and stay black boxes, hence the empty-cell pattern.
# KLayout takes the format from the file's extension, so the stream is written under a .gds
# name and renamed when whole.
$(BLOCK_DIR)/8_eco.gds: $(BLOCK_DIR)/back_gds.inputs.sha $(BLOCK_DIR)/8_eco.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(BLOCK_PLATFORM)/KLayout/asap7.lyt \
	  --output $(BLOCK_DIR)/klayout.lyt --lef-files $(BLOCK_CELL_LEFS) $(TILE_GDS_LEF) --reference-dir $(BLOCK_DIR)
	GDS_ALLOW_EMPTY='$(BLOCK_GDS_EMPTY)' klayout -zz -rd design_name=kf_block -rd in_def=$(BLOCK_DIR)/8_eco.def \
	  -rd in_files="$(BLOCK_CELL_GDS) $(TILE_GDS)" -rd seal_file= -rd out_file=$(basename $@).partial.gds \
	  -rd tech_file=$(BLOCK_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BLOCK_DIR)/6_gds.log 2>&1 || { tail -20 $(BLOCK_DIR)/6_gds.log; exit 1; }
	mv $(basename $@).partial.gds $@

# ROUTED PICTURE
$(BLOCK_DIR)/8_eco.png: $(BLOCK_DIR)/back_picture.inputs.sha $(BLOCK_DIR)/8_eco.odb
	rm -f $@
	PICTURE_ODB=$(BLOCK_DIR)/8_eco.odb PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash flow/kf_block/route_picture.tcl > $(BLOCK_DIR)/7_picture.log 2>&1
	test -s $@

# ECO
# A repair round on the routed block for what the final extraction shows on the routed tile's
# views. Only new and resized cells move, and only their nets, and those that the detailed
# route left in a violation, are routed again.
kf_block-eco: $(BLOCK_DIR)/8_eco.odb
$(BLOCK_DIR)/7_1_eco.odb: $(BLOCK_DIR)/6_final.odb $(BLOCK_DIR)/back_eco.inputs.sha
	BLOCK_DIR=$(BLOCK_DIR) TILE_LEF=$(TILE_FINAL_LEF) TILE_LIB_SLOW=$(TILE_FINAL_SLOW) TILE_LIB_FAST=$(TILE_FINAL_FAST) \
	  BLOCK_THREADS=$(BLOCK_THREADS) openroad -no_init -no_splash -exit -threads $(BLOCK_THREADS) \
	  -log $(BLOCK_DIR)/7_eco.log flow/kf_block/eco.tcl
$(BLOCK_DIR)/7_eco.def $(BLOCK_DIR)/7_eco.v $(BLOCK_DIR)/7_eco.spef: $(BLOCK_DIR)/7_1_eco.odb ;

# A second round for the misses that sign-off read on the first one (eco2.tcl). Its detailed
# route visits the whole block once, so it gets more threads; the count is in its stamp.
BLOCK_ECO2_THREADS ?= 7
$(BLOCK_DIR)/back_eco2.inputs.sha: private BLOCK_THREADS = $(BLOCK_ECO2_THREADS)
$(BLOCK_DIR)/8_1_eco.odb: $(BLOCK_DIR)/7_1_eco.odb $(BLOCK_DIR)/back_eco2.inputs.sha
	BLOCK_DIR=$(BLOCK_DIR) TILE_LEF=$(TILE_FINAL_LEF) TILE_LIB_SLOW=$(TILE_FINAL_SLOW) TILE_LIB_FAST=$(TILE_FINAL_FAST) \
	  BLOCK_THREADS=$(BLOCK_ECO2_THREADS) openroad -no_init -no_splash -exit -threads $(BLOCK_ECO2_THREADS) \
	  -log $(BLOCK_DIR)/8_eco.log flow/kf_block/eco2.tcl
$(BLOCK_DIR)/8_eco.def $(BLOCK_DIR)/8_eco.v $(BLOCK_DIR)/8_eco.spef: $(BLOCK_DIR)/8_1_eco.odb ;

# The block's last database: the second ECO's DEF read back on the routed tile's abstract.
$(BLOCK_DIR)/8_eco.odb: $(BLOCK_DIR)/8_eco.def $(BLOCK_DIR)/back_rebind.inputs.sha
	BLOCK_DIR=$(BLOCK_DIR) TILE_LEF=$(TILE_FINAL_LEF) REBIND_STAGE=8_eco openroad -no_init -no_splash -exit -threads 1 \
	  -log $(BLOCK_DIR)/8_rebind.log flow/kf_block/rebind.tcl
