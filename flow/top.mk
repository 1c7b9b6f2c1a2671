include flow/top/sources.mk
include flow/tile/sources.mk

TOP_BUILD ?= build/top
TOP_ORFS = $(abspath $(TOP_BUILD)/orfs)
TOP_TILE_VIEWS ?= build/tile/views
TOP_TILE_GDS ?= build/tile/final/irc_tile.gds
# The repair stage after detailed routing routes the whole top again, which
# took two and a half hours and lost setup (run top_route_04), so the Vt
# swaps read the cleaned routed database unless this names the repair
# stage's (repaired) or the clock moves' (clocked), which is on trial (run
# top_route_12).
TOP_ECO_SOURCE ?= cleaned
TOP_SYNTH_RESULT = $(TOP_ORFS)/results/asap7/irc_top/base/1_2_yosys.v

# DFFHQx4 has no scan twin, and SDF* stays out of mapping because the flow
# swaps flops for scan flops itself. ICG* is left usable, since the RTL
# instantiates the clock gates.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

top_orfs = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/top/config.mk) \
	WORK_HOME=$(TOP_ORFS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)" \
	NUM_CORES=8

top_openroad = TOP_BUILD=$(TOP_BUILD) TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) TOP_ECO_SOURCE=$(TOP_ECO_SOURCE) DONT_USE_CELLS="$(TOP_DONT_USE)" QT_QPA_PLATFORM=offscreen \
	/usr/bin/time -f "$(1)$(2) %e s, %M kB" -a -o $(TOP_BUILD)/logs/times.txt \
	openroad -no_init -no_splash -threads 8 -exit \
	-log $(TOP_BUILD)/logs/$(1)$(2).log flow/scripts/top_$(1).tcl

top_common = flow/top/settings.tcl flow/scripts/top_setup.tcl
top_views = $(TOP_TILE_VIEWS)/irc_tile.lef $(TOP_TILE_VIEWS)/irc_tile_ss.lib $(TOP_TILE_VIEWS)/irc_tile_ff.lib

.PHONY: top-synth top-floorplan top-place top-check top-cts top-balance top-grt top-grt-repair top-grt-full top-grt-final top-route top-route-clean top-clock-eco top-repair top-eco top-final handoff FORCE

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/placed.odb $(TOP_BUILD)/reports/place_summary.txt
top-cts: $(TOP_BUILD)/cts.odb
top-balance: $(TOP_BUILD)/balanced.odb
top-grt: $(TOP_BUILD)/grt.odb
top-grt-repair: $(TOP_BUILD)/grt_repaired.odb
top-grt-full: $(TOP_BUILD)/grt_full.odb
top-grt-final: $(TOP_BUILD)/grt_final.odb
top-route: $(TOP_BUILD)/routed.odb
top-route-clean: $(TOP_BUILD)/cleaned.odb
top-clock-eco: $(TOP_BUILD)/clocked.odb
top-repair: $(TOP_BUILD)/repaired.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final/irc_top.gds

# A stage reruns only when the content of its inputs changes. Each list is
# hashed into a stamp, which is replaced only when the hash differs.
top_stamp = mkdir -p $(@D) && \
	{ sha256sum $(1) && echo '$(TOP_DONT_USE)'; } > $@.new && \
	{ cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# synthesis, with irc_tile as a black box
$(TOP_BUILD)/synth.inputs: FORCE
	@$(call top_stamp,$(sort $(TOP_RTL) $(TILE_RTL)) flow/top/config.mk flow/top/synth_names.tcl flow/top/sources.mk flow/tile/sources.mk constraints/irc_top.sdc)

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.inputs
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(top_orfs) clean_synth
	/usr/bin/time -f "synth %e s, %M kB" -a -o $(TOP_BUILD)/logs/times.txt $(top_orfs) $(TOP_SYNTH_RESULT)
	cp $(TOP_SYNTH_RESULT) $@
	cp $(TOP_ORFS)/reports/asap7/irc_top/base/synth_stat.txt $(TOP_BUILD)/reports/synth_stat.txt

# floorplan, scan flops, tiles, pins, taps, power grid and blockages
$(TOP_BUILD)/floorplan.inputs: $(TOP_BUILD)/synth.v FORCE
	@$(call top_stamp,$< $(top_common) $(top_views) flow/scripts/top_floorplan.tcl constraints/irc_top.sdc)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	$(call top_openroad,floorplan)

# placement of the spine logic and repair
$(TOP_BUILD)/placed.inputs: $(TOP_BUILD)/floorplan.odb FORCE
	@$(call top_stamp,$< $(top_common) $(top_views) flow/scripts/top_place.tcl flow/scripts/flow_checks.tcl flow/scripts/constants.tcl constraints/irc_top.sdc)

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/placed.inputs
	$(call top_openroad,place)

# timing at SS and FF, cells, utilization, congestion and layout pictures
$(TOP_BUILD)/report.inputs: $(TOP_BUILD)/placed.odb FORCE
	@$(call top_stamp,$< $(top_common) $(top_views) flow/scripts/top_report.tcl constraints/irc_top.sdc)

$(TOP_BUILD)/reports/place_summary.txt: $(TOP_BUILD)/report.inputs
	$(call top_openroad,report)

# clock tree and timing repair
$(TOP_BUILD)/cts.inputs: $(TOP_BUILD)/placed.odb FORCE
	@$(call top_stamp,$< $(top_common) $(top_views) flow/top/settings_cts.tcl flow/scripts/clock_pins.tcl flow/scripts/buffer_chain.tcl flow/scripts/clock_trunk.tcl flow/scripts/clock_leaves.tcl flow/scripts/port_clocks.tcl flow/scripts/shift_timing.tcl flow/scripts/top_cts.tcl constraints/irc_top.sdc)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.inputs
	$(call top_openroad,cts)

# clock gates balanced again on a first global route
$(TOP_BUILD)/balanced.inputs: $(TOP_BUILD)/cts.odb FORCE
	@$(call top_stamp,$< $(top_common) $(top_views) flow/top/settings_cts.tcl flow/top/settings_route.tcl flow/scripts/clock_pins.tcl flow/scripts/buffer_chain.tcl flow/scripts/clock_trunk.tcl flow/scripts/port_clocks.tcl flow/scripts/top_balance.tcl constraints/irc_top.sdc)

$(TOP_BUILD)/balanced.odb: $(TOP_BUILD)/balanced.inputs
	$(call top_openroad,balance)

# global route and repair on its parasitics
$(TOP_BUILD)/grt.inputs: $(TOP_BUILD)/balanced.odb FORCE
	@$(call top_stamp,$< $(top_common) $(top_views) flow/top/settings_cts.tcl flow/top/settings_route.tcl flow/scripts/buffer_chain.tcl flow/scripts/scan_hold.tcl flow/scripts/hold_margin.tcl flow/scripts/shift_timing.tcl flow/scripts/top_grt.tcl constraints/irc_top.sdc)

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/grt.inputs
	$(call top_openroad,grt)

# last repair round, routed incrementally
$(TOP_BUILD)/grt_repaired.inputs: $(TOP_BUILD)/grt.odb FORCE
	@$(call top_stamp,$< $(top_common) $(top_views) flow/top/settings_cts.tcl flow/top/settings_route.tcl flow/scripts/hold_margin.tcl flow/scripts/shift_timing.tcl flow/scripts/top_grt_repair.tcl constraints/irc_top.sdc)

$(TOP_BUILD)/grt_repaired.odb: $(TOP_BUILD)/grt_repaired.inputs
	$(call top_openroad,grt_repair)

# scan_en in shift mode, slew and late clock-gate enables repaired, then a
# full route
$(TOP_BUILD)/grt_full.inputs: $(TOP_BUILD)/grt_repaired.odb FORCE
	@$(call top_stamp,$< $(top_common) $(top_views) flow/top/settings_cts.tcl flow/top/settings_route.tcl flow/scripts/flow_checks.tcl flow/scripts/shift_timing.tcl flow/scripts/clock_pins.tcl flow/scripts/buffer_chain.tcl flow/scripts/clock_trunk.tcl flow/scripts/gate_skew.tcl flow/scripts/top_grt_full.tcl constraints/irc_top.sdc)

$(TOP_BUILD)/grt_full.odb: $(TOP_BUILD)/grt_full.inputs
	$(call top_openroad,grt_full)

# setup and hold on the full route, routed incrementally
$(TOP_BUILD)/grt_final.inputs: $(TOP_BUILD)/grt_full.odb FORCE
	@$(call top_stamp,$< $(top_common) $(top_views) flow/top/settings_cts.tcl flow/top/settings_route.tcl flow/scripts/flow_checks.tcl flow/scripts/hold_margin.tcl flow/scripts/shift_timing.tcl flow/scripts/top_grt_final.tcl constraints/irc_top.sdc)

$(TOP_BUILD)/grt_final.odb: $(TOP_BUILD)/grt_final.inputs
	$(call top_openroad,grt_final)

# detailed route and fill
$(TOP_BUILD)/routed.inputs: $(TOP_BUILD)/grt_final.odb FORCE
	@$(call top_stamp,$< $(top_common) $(top_views) flow/top/settings_cts.tcl flow/top/settings_route.tcl flow/scripts/route_checks.tcl flow/scripts/top_route.tcl)

$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/routed.inputs
	$(call top_openroad,route)

# nets that the detailed route left with violations, routed again
$(TOP_BUILD)/cleaned.inputs: $(TOP_BUILD)/routed.odb FORCE
	@$(call top_stamp,$< $(top_common) $(top_views) flow/top/settings_cts.tcl flow/top/settings_route.tcl flow/scripts/router_reports.tcl flow/scripts/top_route_clean.tcl)

$(TOP_BUILD)/cleaned.odb: $(TOP_BUILD)/cleaned.inputs
	$(call top_openroad,route_clean)

# port registers' clock arrivals brought near their mean on the extracted
# wires, the touched nets routed again
$(TOP_BUILD)/clocked.inputs: $(TOP_BUILD)/cleaned.odb FORCE
	@$(call top_stamp,$< $(top_common) $(top_views) flow/top/settings_cts.tcl flow/top/settings_route.tcl flow/top/settings_eco.tcl flow/scripts/flow_checks.tcl flow/scripts/clock_pins.tcl flow/scripts/buffer_chain.tcl flow/scripts/port_skew.tcl flow/scripts/router_reports.tcl flow/scripts/top_clock_eco.tcl flow/scripts/top_clock_eco_apply.tcl constraints/irc_top.sdc)

$(TOP_BUILD)/clocked.odb: $(TOP_BUILD)/clocked.inputs
	$(call top_openroad,clock_eco)
	for attempt in 1 2 3 4 5 6; do \
		$(call top_openroad,clock_eco_apply) && exit 0; \
		sed -n 's/^\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' \
			$(TOP_BUILD)/logs/clock_eco_apply.log > $(TOP_BUILD)/reports/clock_eco_new_pins.txt; \
		test -s $(TOP_BUILD)/reports/clock_eco_new_pins.txt || exit 1; \
		cat $(TOP_BUILD)/reports/clock_eco_new_pins.txt >> $(TOP_BUILD)/reports/clock_eco_access_pins.txt; \
	done; exit 1

# scan order, slew and hold repaired on the extracted wires, the touched
# nets routed again
$(TOP_BUILD)/repaired.inputs: $(TOP_BUILD)/routed.odb FORCE
	@$(call top_stamp,$< $(top_common) $(top_views) flow/top/settings_cts.tcl flow/top/settings_route.tcl flow/top/settings_repair.tcl flow/scripts/flow_checks.tcl flow/scripts/clock_pins.tcl flow/scripts/port_clocks.tcl flow/scripts/shift_timing.tcl flow/scripts/top_repair.tcl flow/scripts/top_repair_route.tcl constraints/irc_top.sdc)

$(TOP_BUILD)/repaired.odb: $(TOP_BUILD)/repaired.inputs
	$(call top_openroad,repair)
	$(call top_openroad,repair_route)

# setup repair by Vt swaps on the routed wires' parasitics, on the cleaned
# routed database or, with TOP_ECO_SOURCE=repaired, on the repair stage's
$(TOP_BUILD)/eco.inputs: $(TOP_BUILD)/$(TOP_ECO_SOURCE).odb FORCE
	@$(call top_stamp,$< $(top_common) $(top_views) flow/top/settings_cts.tcl flow/top/settings_route.tcl flow/top/settings_eco.tcl flow/scripts/flow_checks.tcl flow/scripts/hold_vt.tcl flow/scripts/setup_vt.tcl flow/scripts/top_eco.tcl flow/scripts/top_eco_apply.tcl flow/scripts/top_eco_shift.tcl constraints/irc_top.sdc constraints/irc_top_shift.sdc)

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.inputs
	$(call top_openroad,eco)
	$(call top_openroad,eco_apply)
	$(call top_openroad,eco_shift)
	ECO_SWAPS=shift $(call top_openroad,eco_apply,_shift)

# database, netlists, parasitics and GDS with the tile's merged in
$(TOP_BUILD)/final.inputs: $(TOP_BUILD)/eco.odb FORCE
	@$(call top_stamp,$< $(top_common) $(top_views) $(TOP_TILE_GDS) flow/top/settings_route.tcl flow/scripts/top_final.tcl scripts/write_gds.sh)

$(TOP_BUILD)/final/irc_top.gds: $(TOP_BUILD)/final.inputs
	$(call top_openroad,final)
	scripts/write_gds.sh irc_top $(TOP_BUILD)/final/irc_top.def $@ $(TOP_TILE_VIEWS)/irc_tile.lef $(TOP_TILE_GDS)

# hand-off views: GDS, abstract, timing models at SS, TT and FF, netlist,
# parasitics, constraints and pin order
HANDOFF_DIR ?= build/handoff

handoff: $(HANDOFF_DIR)/irc_top.lef

$(HANDOFF_DIR)/irc_top.lef: $(TOP_BUILD)/final/irc_top.gds flow/scripts/top_handoff.tcl constraints/irc_top_views.sdc
	mkdir -p $(HANDOFF_DIR)
	for corner in ss tt ff; do \
		HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_PART=model VIEW_CORNER=$$corner $(call top_openroad,handoff,_$$corner) || exit 1; \
	done
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_PART=abstract $(call top_openroad,handoff,_abstract)
	cp $(TOP_BUILD)/final/irc_top.gds $(TOP_BUILD)/final/irc_top.v $(TOP_BUILD)/final/irc_top.spef $(HANDOFF_DIR)/

# floorplan targets on the placed top
top-check: $(TOP_BUILD)/placed.odb
	TOP_BUILD=$(TOP_BUILD) openroad -no_init -no_splash -threads 8 -exit scripts/check_floorplan_top.tcl

FORCE:
