# SETTINGS
TILE_PLATFORM = $(FLOW_HOME)/platforms/asap7
TILE_CELL_LEFS = $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(TILE_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(TILE_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TILE_CELL_GDS  = $(TILE_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
                 $(TILE_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
TILE_CORNERS   = SS TT FF
TILE_VIEWS     = $(TILE_BUILD)/views
TILE_VIEWS_GRT = $(TILE_BUILD)/views_grt

TILE_BACKEND     = $(TILE_COMMON) flow/kf_tile/settings_backend.tcl
TILE_IN_cts      = $(TILE_BACKEND) flow/kf_tile/cts.tcl flow/common/report.tcl
TILE_IN_grt      = $(TILE_BACKEND) flow/kf_tile/global_route.tcl flow/common/report.tcl
TILE_IN_route    = $(TILE_BACKEND) flow/kf_tile/detail_route.tcl flow/kf_tile/band_check.tcl
TILE_IN_final    = $(TILE_BACKEND) flow/kf_tile/finish.tcl flow/kf_tile/band_check.tcl flow/common/report.tcl
TILE_IN_eco      = $(TILE_BACKEND) flow/common/wire_types.tcl flow/common/eco_route.tcl flow/common/eco_check.tcl flow/kf_tile/eco_setup.tcl \
                   flow/kf_tile/clock_balance.tcl flow/kf_tile/eco.tcl flow/kf_tile/band_check.tcl flow/common/report.tcl
TILE_IN_eco2     = $(TILE_BACKEND) flow/common/wire_types.tcl flow/common/eco_route.tcl flow/common/eco_check.tcl flow/kf_tile/eco_setup.tcl \
                   flow/kf_tile/eco2.tcl flow/kf_tile/band_check.tcl flow/common/report.tcl
TILE_IN_eco3     = $(TILE_BACKEND) flow/common/wire_types.tcl flow/common/eco_route.tcl flow/common/eco_check.tcl flow/kf_tile/eco_setup.tcl \
                   flow/kf_tile/eco3.tcl flow/kf_tile/band_check.tcl flow/common/report.tcl
TILE_IN_gds      = $(TILE_CELL_LEFS) $(TILE_CELL_GDS) $(TILE_PLATFORM)/KLayout/asap7.lyt \
                   $(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py
TILE_IN_views    = $(TILE_BACKEND) flow/kf_tile/views.tcl flow/kf_tile/view_tables.tcl
TILE_IN_abstract = $(TILE_BACKEND) flow/kf_tile/abstract.tcl

.PHONY: tile-cts tile-grt tile-route tile-final tile-eco tile-gds tile-views tile-views-grt tile-route-picture
tile-cts: $(TILE_BUILD)/4_cts.odb
tile-grt: $(TILE_BUILD)/5_1_grt.odb
tile-route: $(TILE_BUILD)/5_route.odb
tile-final: $(TILE_BUILD)/6_final.odb
tile-eco: $(TILE_BUILD)/9_eco.odb
tile-gds: $(TILE_BUILD)/9_eco.gds
tile-route-picture: $(TILE_BUILD)/9_eco.png
tile-views: $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/kf_tile_$(corner).lib) \
            $(TILE_VIEWS)/kf_tile.lef $(TILE_VIEWS)/kf_tile.gds

tile-views-grt: $(foreach corner,SS FF,$(TILE_VIEWS_GRT)/kf_tile_$(corner).lib) $(TILE_VIEWS_GRT)/kf_tile.lef

# CLOCK TREE AND ROUTING
$(eval $(call tile_stage,4_cts.odb,cts,3_place.odb,flow/kf_tile/cts.tcl))
$(eval $(call tile_stage,5_1_grt.odb,grt,4_cts.odb,flow/kf_tile/global_route.tcl))
# Detailed routing is most of the run and scales with threads, so it gets more of them. The
# count is part of the stage's stamp, since results repeat only at a fixed count.
TILE_ROUTE_THREADS ?= 10
$(TILE_BUILD)/route.inputs.sha: private TILE_THREADS = $(TILE_ROUTE_THREADS)
$(TILE_BUILD)/5_route.odb: $(TILE_BUILD)/route.inputs.sha $(TILE_BUILD)/5_1_grt.odb
	TILE_BUILD=$(TILE_BUILD) TILE_THREADS=$(TILE_ROUTE_THREADS) openroad -no_init -no_splash -exit \
	  -threads $(TILE_ROUTE_THREADS) flow/kf_tile/detail_route.tcl > $(TILE_BUILD)/logs/route.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/route.log; exit 1; }
$(eval $(call tile_stage,6_final.odb,final,5_route.odb,flow/kf_tile/finish.tcl))
$(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.v $(TILE_BUILD)/6_final.spef: $(TILE_BUILD)/6_final.odb ;

# ECO
# Repair rounds on the routed tile from its extraction (eco.tcl, eco2.tcl, then eco3.tcl). The
# GDS, the views and the sign-off run take the last one's database.
$(eval $(call tile_stage,7_eco.odb,eco,6_final.odb,flow/kf_tile/eco.tcl))
$(TILE_BUILD)/7_eco.def $(TILE_BUILD)/7_eco.v $(TILE_BUILD)/7_eco.spef: $(TILE_BUILD)/7_eco.odb ;
# A second round for the slews that the first round's extraction shows (eco2.tcl).
$(eval $(call tile_stage,8_eco.odb,eco2,7_eco.odb,flow/kf_tile/eco2.tcl))
$(TILE_BUILD)/8_eco.def $(TILE_BUILD)/8_eco.v $(TILE_BUILD)/8_eco.spef: $(TILE_BUILD)/8_eco.odb ;
# A third (eco3.tcl): the nets at the second's leftover markers routed again, then threshold
# swaps only, timed on the extraction with every wire kept; its database is the tile's last.
$(eval $(call tile_stage,9_eco.odb,eco3,8_eco.odb,flow/kf_tile/eco3.tcl))
$(TILE_BUILD)/9_eco.def $(TILE_BUILD)/9_eco.v $(TILE_BUILD)/9_eco.spef: $(TILE_BUILD)/9_eco.odb ;

# GDS
# The technology file names its LEFs relative to the DEF's folder, or the stream loses its
# vias with only a warning. KLayout takes the format from the file's extension, so the stream is
# written under a .gds name and renamed when whole.
$(TILE_BUILD)/9_eco.gds: $(TILE_BUILD)/gds.inputs.sha $(TILE_BUILD)/9_eco.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TILE_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TILE_BUILD)/klayout.lyt --lef-files $(TILE_CELL_LEFS) --reference-dir $(TILE_BUILD)
	klayout -zz -rd design_name=kf_tile -rd in_def=$(TILE_BUILD)/9_eco.def -rd in_files="$(TILE_CELL_GDS)" \
	  -rd seal_file= -rd out_file=$(basename $@).partial.gds -rd tech_file=$(TILE_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/gds.log; exit 1; }
	mv $(basename $@).partial.gds $@

# VIEWS
$(TILE_VIEWS)/kf_tile_%.lib: $(TILE_BUILD)/views.inputs.sha $(TILE_BUILD)/9_eco.odb $(TILE_BUILD)/9_eco.spef
	TILE_VIEW_CORNER=$* $(TILE_OPENROAD) flow/kf_tile/views.tcl > $(TILE_BUILD)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/views_$*.log; exit 1; }

# Early views from global route, on which the block is built while the tile routes. The
# block is signed off on the routed tile's views.
$(TILE_VIEWS_GRT)/kf_tile_%.lib: $(TILE_BUILD)/views.inputs.sha $(TILE_BUILD)/5_1_grt.odb
	TILE_VIEW_STAGE=5_1_grt TILE_VIEW_CORNER=$* $(TILE_OPENROAD) flow/kf_tile/views.tcl > $(TILE_BUILD)/logs/views_grt_$*.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/views_grt_$*.log; exit 1; }

$(TILE_VIEWS_GRT)/kf_tile.lef: $(TILE_BUILD)/abstract.inputs.sha $(TILE_BUILD)/5_1_grt.odb
	ABSTRACT_STAGE=5_1_grt ABSTRACT_FOLDER=views_grt $(TILE_OPENROAD) flow/kf_tile/abstract.tcl > $(TILE_BUILD)/logs/abstract_grt.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/abstract_grt.log; exit 1; }

$(TILE_VIEWS)/kf_tile.lef: $(TILE_BUILD)/abstract.inputs.sha $(TILE_BUILD)/9_eco.odb
	$(TILE_OPENROAD) flow/kf_tile/abstract.tcl > $(TILE_BUILD)/logs/abstract.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/abstract.log; exit 1; }

$(TILE_VIEWS)/kf_tile.gds: $(TILE_BUILD)/9_eco.gds
	@mkdir -p $(@D)
	cp $< $@

# PICTURE
$(TILE_BUILD)/9_eco.png: $(TILE_BUILD)/picture.inputs.sha $(TILE_BUILD)/9_eco.odb
	rm -f $@
	PICTURE_ODB=$(TILE_BUILD)/9_eco.odb PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash flow/common/picture.tcl > $(TILE_BUILD)/logs/picture_final.log 2>&1
	test -s $@
