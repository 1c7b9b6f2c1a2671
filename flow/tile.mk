include flow/tile/sources.mk

TILE_BUILD ?= build/tile
TILE_ORFS = $(abspath $(TILE_BUILD)/orfs)
TILE_ABSTRACT_SOURCE ?= $(TILE_BUILD)/placed.odb

# DFFHQx4 has no scan twin, and SDF* stays out of mapping because the flow
# swaps flops for scan flops itself. ICG* is left usable, since the RTL
# instantiates the clock gates.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

tile_orfs = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/tile/config.mk) \
	WORK_HOME=$(TILE_ORFS) \
	DONT_USE_CELLS="$(TILE_DONT_USE)" \
	NUM_CORES=8

tile_openroad = TILE_BUILD=$(TILE_BUILD) DONT_USE_CELLS="$(TILE_DONT_USE)" QT_QPA_PLATFORM=offscreen \
	/usr/bin/time -f "$(1)$(2) %e s, %M kB" -a -o $(TILE_BUILD)/logs/times.txt \
	openroad -no_init -no_splash -threads 8 -exit \
	-log $(TILE_BUILD)/logs/$(1)$(2).log flow/scripts/tile_$(1).tcl

tile_common = flow/tile/settings.tcl flow/scripts/tile_setup.tcl

.PHONY: tile-synth tile-floorplan tile-place tile-abstract tile-check tile-cts tile-grt tile-route tile-final tile-views tile-cts-views FORCE

tile-synth: $(TILE_BUILD)/synth.v
tile-floorplan: $(TILE_BUILD)/floorplan.odb
tile-place: $(TILE_BUILD)/placed.odb $(TILE_BUILD)/reports/place_func.txt
tile-abstract: $(TILE_BUILD)/abstract/irc_tile.lef
tile-cts: $(TILE_BUILD)/cts.odb
tile-grt: $(TILE_BUILD)/grt.odb
tile-route: $(TILE_BUILD)/routed.odb
tile-final: $(TILE_BUILD)/final/irc_tile.gds
tile-views: $(TILE_BUILD)/views/irc_tile.lef
tile-cts-views: $(TILE_BUILD)/cts_views/irc_tile.lef

# A stage reruns only when the content of its inputs changes. Each list of
# inputs is hashed into a stamp, which is replaced only when the hash differs.
tile_stamp = mkdir -p $(@D) && \
	{ sha256sum $(1) && echo '$(TILE_DONT_USE)'; } > $@.new && \
	{ cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# synthesis
$(TILE_BUILD)/synth.inputs: FORCE
	@$(call tile_stamp,$(TILE_RTL) flow/tile/config.mk flow/tile/sources.mk constraints/irc_tile.sdc)

$(TILE_BUILD)/synth.v: $(TILE_BUILD)/synth.inputs
	mkdir -p $(TILE_BUILD)/logs
	$(tile_orfs) clean_synth
	/usr/bin/time -f "synth %e s, %M kB" -a -o $(TILE_BUILD)/logs/times.txt $(tile_orfs) synth
	cp $(TILE_ORFS)/results/asap7/irc_tile/base/1_2_yosys.v $@
	cp $(TILE_ORFS)/reports/asap7/irc_tile/base/synth_stat.txt $(TILE_BUILD)/logs/synth_stat.txt

# floorplan, scan flops, pins, taps and power grid
$(TILE_BUILD)/floorplan.inputs: $(TILE_BUILD)/synth.v FORCE
	@$(call tile_stamp,$< $(tile_common) flow/scripts/tile_floorplan.tcl constraints/irc_tile.sdc)

$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/floorplan.inputs
	$(call tile_openroad,floorplan)

# placement and scan stitching
$(TILE_BUILD)/placed.inputs: $(TILE_BUILD)/floorplan.odb FORCE
	@$(call tile_stamp,$< $(tile_common) flow/scripts/tile_place.tcl flow/scripts/flow_checks.tcl flow/scripts/constants.tcl constraints/irc_tile.sdc)

$(TILE_BUILD)/placed.odb: $(TILE_BUILD)/placed.inputs
	$(call tile_openroad,place)

# timing, cells, utilization and a picture of the placed tile
$(TILE_BUILD)/report.inputs: $(TILE_BUILD)/placed.odb FORCE
	@$(call tile_stamp,$< $(tile_common) flow/scripts/tile_report.tcl constraints/irc_tile*.sdc)

$(TILE_BUILD)/reports/place_func.txt: $(TILE_BUILD)/report.inputs
	REPORT_MODE=shift $(call tile_openroad,report,_shift)
	REPORT_MODE=func $(call tile_openroad,report,_func)

# clock tree and timing repair
$(TILE_BUILD)/cts.inputs: $(TILE_BUILD)/placed.odb FORCE
	@$(call tile_stamp,$< $(tile_common) flow/tile/settings_cts.tcl flow/scripts/clock_pins.tcl flow/scripts/tile_cts.tcl constraints/irc_tile.sdc)

$(TILE_BUILD)/cts.odb: $(TILE_BUILD)/cts.inputs
	$(call tile_openroad,cts)

# global route and repair on its parasitics
$(TILE_BUILD)/grt.inputs: $(TILE_BUILD)/cts.odb FORCE
	@$(call tile_stamp,$< $(tile_common) flow/tile/settings_cts.tcl flow/tile/settings_route.tcl flow/scripts/tile_grt.tcl constraints/irc_tile.sdc)

$(TILE_BUILD)/grt.odb: $(TILE_BUILD)/grt.inputs
	mkdir -p $(TILE_BUILD)/reports
	$(call tile_openroad,grt)

# detailed route and fill
$(TILE_BUILD)/routed.inputs: $(TILE_BUILD)/grt.odb FORCE
	@$(call tile_stamp,$< $(tile_common) flow/tile/settings_cts.tcl flow/tile/settings_route.tcl flow/scripts/tile_route.tcl)

$(TILE_BUILD)/routed.odb: $(TILE_BUILD)/routed.inputs
	$(call tile_openroad,route)

# repairs on the routed database
$(TILE_BUILD)/eco.inputs: $(TILE_BUILD)/routed.odb FORCE
	@$(call tile_stamp,$< $(tile_common) flow/tile/settings_cts.tcl flow/tile/settings_route.tcl flow/scripts/clock_pins.tcl flow/scripts/tile_eco.tcl)

$(TILE_BUILD)/eco.odb: $(TILE_BUILD)/eco.inputs
	$(call tile_openroad,eco)

# database, netlists, parasitics and GDS
$(TILE_BUILD)/final.inputs: $(TILE_BUILD)/eco.odb FORCE
	@$(call tile_stamp,$< $(tile_common) flow/scripts/tile_final.tcl scripts/write_gds.sh)

$(TILE_BUILD)/final/irc_tile.gds: $(TILE_BUILD)/final.inputs
	$(call tile_openroad,final)
	scripts/write_gds.sh irc_tile $(TILE_BUILD)/final/irc_tile.def $@

# views of the routed tile, one session for each timing corner
$(TILE_BUILD)/views.inputs: $(TILE_BUILD)/final/irc_tile.gds FORCE
	@$(call tile_stamp,$(TILE_BUILD)/final/irc_tile.odb $(TILE_BUILD)/final/irc_tile.spef $(tile_common) flow/scripts/tile_abstract.tcl flow/scripts/tile_model.tcl constraints/irc_tile*.sdc)

$(TILE_BUILD)/views/irc_tile.lef: $(TILE_BUILD)/views.inputs
	mkdir -p $(@D)
	for corner in ss tt ff; do \
		VIEW_CORNER=$$corner VIEW_DIR=$(@D) TILE_CLOCK_TREE_BUILT=1 \
		TILE_ABSTRACT_SOURCE=$(TILE_BUILD)/final/irc_tile.odb TILE_ABSTRACT_SPEF=$(TILE_BUILD)/final/irc_tile.spef \
		$(call tile_openroad,model,_final_$$corner) || exit 1; \
	done
	VIEW_DIR=$(@D) TILE_ABSTRACT_SOURCE=$(TILE_BUILD)/final/irc_tile.odb $(call tile_openroad,abstract,_final)

# views of the tile with its clock tree, so that the top can be built while
# the tile is routed
$(TILE_BUILD)/cts_views.inputs: $(TILE_BUILD)/cts.odb FORCE
	@$(call tile_stamp,$< $(tile_common) flow/scripts/tile_abstract.tcl flow/scripts/tile_model.tcl flow/tile/settings_cts.tcl constraints/irc_tile*.sdc)

$(TILE_BUILD)/cts_views/irc_tile.lef: $(TILE_BUILD)/cts_views.inputs
	mkdir -p $(@D)
	for corner in ss tt ff; do \
		VIEW_CORNER=$$corner VIEW_DIR=$(@D) TILE_CLOCK_TREE_BUILT=1 TILE_ABSTRACT_SOURCE=$(TILE_BUILD)/cts.odb \
		$(call tile_openroad,model,_cts_$$corner) || exit 1; \
	done
	VIEW_DIR=$(@D) TILE_ABSTRACT_SOURCE=$(TILE_BUILD)/cts.odb $(call tile_openroad,abstract,_cts)

# abstract views for the top, one session for each timing corner
$(TILE_BUILD)/abstract.inputs: $(TILE_ABSTRACT_SOURCE) FORCE
	@$(call tile_stamp,$< $(tile_common) flow/scripts/tile_abstract.tcl flow/scripts/tile_model.tcl constraints/irc_tile*.sdc)

$(TILE_BUILD)/abstract/irc_tile.lef: $(TILE_BUILD)/abstract.inputs
	mkdir -p $(@D) $(TILE_BUILD)/logs
	for corner in ss tt ff; do \
		VIEW_CORNER=$$corner TILE_ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) $(call tile_openroad,model,_$$corner) || exit 1; \
	done
	TILE_ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) $(call tile_openroad,abstract)

# floorplan and scan targets on the placed tile
tile-check: $(TILE_BUILD)/placed.odb
	TILE_BUILD=$(TILE_BUILD) openroad -no_init -no_splash -threads 8 -exit scripts/check_floorplan.tcl

FORCE:

# the timing models come with the abstract
$(TILE_BUILD)/abstract/irc_tile_ss.lib $(TILE_BUILD)/abstract/irc_tile_tt.lib $(TILE_BUILD)/abstract/irc_tile_ff.lib: $(TILE_BUILD)/abstract/irc_tile.lef ;
