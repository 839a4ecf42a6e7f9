BLOCKS += visor_eq
visor_eq_SOURCES := $(wildcard rtl/common/*.sv rtl/top/*.sv)
visor_eq_SDC := constraints/visor_eq_func.sdc

# Lane views: the routed lane's own once it exists (eq_lane-views), until then an estimate from
# the lane's latest database, which the logs of every top stage name.
ifneq ($(wildcard build/eq_lane/6_final.odb),)
visor_eq_LANE_VIEWS := build/eq_lane/views.done
else
visor_eq_LANE_VIEWS := build/visor_eq/lane/estimate.done
endif

build/visor_eq/lane/estimate.done: flow/visor_eq/lane_views.tcl flow/lib/platform.tcl flow/eq_lane/setup.tcl \
  constraints/eq_lane_func.sdc build/eq_lane/2_floorplan.odb $(wildcard build/eq_lane/[3-5]_*.odb)
	@mkdir -p build/visor_eq/logs
	for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner $(OPENROAD) -no_init -exit flow/visor_eq/lane_views.tcl 2>&1 \
	    | tee build/visor_eq/logs/lane_views_$$corner.log || exit 1; \
	done
	touch $@

build/visor_eq/1_synth.v: $(visor_eq_LANE_VIEWS)
build/visor_eq/2_floorplan.odb: $(visor_eq_LANE_VIEWS)

.PHONY: visor_eq-lane-views visor_eq-check-floorplan
visor_eq-lane-views: $(visor_eq_LANE_VIEWS)

visor_eq-check-floorplan: build/visor_eq/4_place.odb
	$(OPENROAD) -no_init -exit scripts/check_top_floorplan.tcl 2>&1 | tee build/visor_eq/logs/check_top_floorplan.log

# the scan shift and four-state simulations take the lane's own netlist for its eight copies
visor_eq_SCAN_SHIFT_INPUTS := build/eq_lane/6_final.odb
visor_eq_SCAN_SHIFT_ARGS := --block-database eq_lane=build/eq_lane/6_final.odb
visor_eq_FOUR_STATE_INPUTS := build/eq_lane/1_synth.v
visor_eq_FOUR_STATE_ARGS := --block-netlist eq_lane=build/eq_lane/1_synth.v
build/visor_eq/6_final.odb: build/eq_lane/6_final.gds
build/visor_eq/5_cts.odb: flow/lib/hold_pad.tcl

# edits of the top's own on its routed database, in a third ECO stage (flow/visor_eq/eco_third.tcl)
visor_eq_ECO_THIRD := 1
