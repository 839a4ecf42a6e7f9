SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
YOSYS ?= yosys
OPENROAD ?= openroad
STA ?= sta
TIME := /usr/bin/time
# the image is drawn without a display
export QT_QPA_PLATFORM := offscreen

LIB_TCL := flow/lib/platform.tcl flow/lib/init.tcl

# each block adds its name to BLOCKS, its RTL to NAME_SOURCES and its SDC to NAME_SDC
BLOCKS :=
SIGNOFF ?= signoff
# for example --record, which writes a run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

# A hardened block's views go to NAME_VIEWS, where the level above reads them.
VIEW_CORNERS := slow fast typical
eq_lane_VIEWS := build/visor_eq/lane
include $(wildcard flow/*/block.mk)

# stage rule: block, stage, script, input database, further inputs
define stage_rule
build/$(1)/$(2).odb: $(3) build/$(1)/$(4) $(LIB_TCL) flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/$(1)/eco.tcl $($(1)_SDC) $(5)
	@mkdir -p build/$(1)/logs
	BLOCK=$(1) STAGE_INPUT=$(basename $(4)) $(TIME) -a -o build/$(1)/logs/times.txt -f "$(2) %e s" $(OPENROAD) -no_init -exit $(3) 2>&1 | tee build/$(1)/logs/$(2).log
endef

define block_rules
build/$(1)/1_synth.v: flow/lib/synth.tcl flow/lib/platform.tcl flow/$(1)/setup.tcl $$($(1)_SOURCES)
	@mkdir -p build/$(1)/logs
	BLOCK=$(1) $(TIME) -a -o build/$(1)/logs/times.txt -f "1_synth %e s" $(YOSYS) -c flow/lib/synth.tcl > build/$(1)/logs/1_synth.log 2>&1 || (tail -20 build/$(1)/logs/1_synth.log; exit 1)
	@grep -E "cells$$$$|Chip area" build/$(1)/reports/synth_stat.txt

$(call stage_rule,$(1),2_floorplan,flow/lib/floorplan.tcl,1_synth.v,flow/$(1)/floorplan.tcl flow/lib/scan_swap.tcl)
$(call stage_rule,$(1),3_pdn,flow/lib/pdn.tcl,2_floorplan.odb,)
$(call stage_rule,$(1),4_1_gplace,flow/lib/place_global.tcl,3_pdn.odb,flow/lib/scan_stitch.tcl)
$(call stage_rule,$(1),4_2_repair,flow/lib/place_repair.tcl,4_1_gplace.odb,)
$(call stage_rule,$(1),4_place,flow/lib/place_detail.tcl,4_2_repair.odb,)
$(call stage_rule,$(1),5_cts,flow/lib/cts.tcl,4_place.odb,flow/lib/clock_tree.tcl flow/lib/gate_split.tcl flow/lib/gate_clone.tcl $(wildcard flow/$(1)/clock_tree.tcl))
$(call stage_rule,$(1),5_1_grt,flow/lib/route_global.tcl,5_cts.odb,flow/lib/route_global_afresh.tcl)
$(call stage_rule,$(1),5_2_route,flow/lib/route_detail.tcl,5_1_grt.odb,)
$(call stage_rule,$(1),5_3_eco,flow/lib/route_eco.tcl,5_2_route.odb,flow/lib/slew_buffer.tcl)
$(call stage_rule,$(1),5_4_eco,flow/lib/route_eco_second.tcl,5_3_eco.odb,flow/lib/route_eco.tcl flow/lib/slew_buffer.tcl)
$(call stage_rule,$(1),6_final,flow/lib/finish.tcl,$(if $($(1)_ECO_THIRD),5_5_eco.odb,5_4_eco.odb),)

build/$(1)/6_final.def build/$(1)/6_final.gds build/$(1)/6_final.spef build/$(1)/6_final.v: build/$(1)/6_final.odb ;

# the project's own scan shift and four-state simulations
$(1)-scan-shift: build/$(1)/6_final.odb $$($(1)_SCAN_SHIFT_INPUTS)
	@mkdir -p build/$(1)/logs
	python3 scripts/scan_shift/scan_shift.py --block $(1) --database build/$(1)/6_final.odb --out build/$(1)/scan_shift $$($(1)_SCAN_SHIFT_ARGS) 2>&1 | tee build/$(1)/logs/scan_shift.log

$(1)-four-state: build/$(1)/1_synth.v $$($(1)_FOUR_STATE_INPUTS)
	@mkdir -p build/$(1)/logs
	python3 scripts/four_state/four_state.py --block $(1) --out build/$(1)/four_state $$($(1)_FOUR_STATE_ARGS) 2>&1 | tee build/$(1)/logs/four_state.log

# views for the level above, each corner in a session of its own
build/$(1)/views.done: build/$(1)/6_final.odb flow/lib/views.tcl $(LIB_TCL) flow/$(1)/setup.tcl $($(1)_SDC)
	for corner in $(VIEW_CORNERS); do \
	  BLOCK=$(1) CORNER=$$$$corner VIEWS=$(or $($(1)_VIEWS),build/$(1)/views) \
	    $(TIME) -a -o build/$(1)/logs/times.txt -f "views_$$$$corner %e s" \
	    $(OPENROAD) -no_init -exit flow/lib/views.tcl 2>&1 | tee build/$(1)/logs/views_$$$$corner.log || exit 1; \
	done
	touch $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-gplace $(1)-repair $(1)-place $(1)-checks $(1)-clean
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-views $(1)-signoff $(1)-scan-shift $(1)-four-state
$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-pdn: build/$(1)/3_pdn.odb
$(1)-gplace: build/$(1)/4_1_gplace.odb
$(1)-repair: build/$(1)/4_2_repair.odb
$(1)-place: build/$(1)/4_place.odb
$(1)-cts: build/$(1)/5_cts.odb
$(1)-grt: build/$(1)/5_1_grt.odb
$(1)-route: build/$(1)/5_2_route.odb
$(1)-eco: build/$(1)/5_4_eco.odb
$(1)-final: build/$(1)/6_final.odb
$(1)-views: build/$(1)/views.done

# the whole sign-off run of the block
$(1)-signoff: build/$(1)/1_synth.v build/$(1)/6_final.odb build/$(1)/6_final.gds
	$(SIGNOFF) run signoff/$(1).toml --out build/signoff/$(1) $(SIGNOFF_FLAGS) 2>&1 | tee build/$(1)/logs/signoff.log

$(1)-checks: build/$(1)/4_1_gplace.odb
	BLOCK=$(1) STAGE=4_1_gplace $(OPENROAD) -no_init -exit flow/lib/checks.tcl 2>&1 | tee build/$(1)/logs/checks.log
	BLOCK=$(1) STAGE=4_1_gplace $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee build/$(1)/logs/check_floorplan.log

$(1)-clean:
	rm -rf build/$(1)/*.odb build/$(1)/*.v build/$(1)/*.def build/$(1)/*.gds build/$(1)/*.spef build/$(1)/*.py \
	  build/$(1)/views.done build/$(1)/logs build/$(1)/reports
endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# A block that sets NAME_ECO_THIRD has edits of its own on its routed database (flow/NAME/eco_third.tcl),
# which a third ECO stage makes and routes before the final stage.
$(foreach block,$(BLOCKS),$(if $($(block)_ECO_THIRD),$(eval $(call stage_rule,$(block),5_5_eco,flow/lib/route_eco_third.tcl,5_4_eco.odb,\
  flow/lib/route_eco.tcl flow/lib/eco_edit.tcl flow/$(block)/eco_third.tcl))))

.PHONY: ci-flow
ci-flow: eq_lane-checks

# continuous integration: model self-check, sign-off of sources, bench, coverage and mutants on both levels,
# the partition through global placement with its checks, and the early constraint checks
CI_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-function ci-early
ci: ci-model ci-function ci-flow ci-early

ci-model:
	python3 -m pytest model scripts -q

ci-function:
	rm -rf build/ci/eq_lane_function build/ci/visor_eq_function
	$(SIGNOFF) run signoff/eq_lane.toml --only $(CI_FUNCTION) --out build/ci/eq_lane_function
	$(SIGNOFF) run signoff/visor_eq.toml --only $(CI_FUNCTION) --out build/ci/visor_eq_function

ci-early: build/eq_lane/4_1_gplace.odb build/visor_eq/1_synth.v
	rm -rf build/ci/eq_lane_early build/ci/visor_eq_early
	$(SIGNOFF) run signoff/eq_lane.toml --early build/eq_lane/4_1_gplace.odb --out build/ci/eq_lane_early
	$(SIGNOFF) run signoff/visor_eq.toml --early build/visor_eq/1_synth.v --out build/ci/visor_eq_early

# Sign-off of both levels: each block to GDS and its whole sign-off run, the lane first, since the
# top's run reads the lane's verdict. Then the flat timing of the top with its eight lanes, the
# scan shift and four-state simulations, the project's own checks of the other targets, and the
# outputs of both levels against release 1.0.
.PHONY: signoff flat-timing own-checks own-checks-test handoff
# The lane's sign-off run stands beside the top's flow, which reads only the lane's views, and the
# checks after the top's verdict run side by side, each in a folder of its own. The flow's stages
# pin their own thread counts, so their results do not depend on what runs beside them.
CHECK_JOBS ?= 4
signoff:
	$(MAKE) eq_lane-views
	$(MAKE) -j2 eq_lane-signoff build/visor_eq/6_final.gds
	$(MAKE) visor_eq-signoff
	$(MAKE) -k -j$(CHECK_JOBS) flat-timing eq_lane-scan-shift visor_eq-scan-shift eq_lane-four-state visor_eq-four-state own-checks bench-parity-fault output-compare

# Flat timing reads the netlists and parasitics that the sign-off runs wrote. Its constraints are
# the top's with each mean-arrival reference resolved on the top alone, as its sign-off reads
# them; resolved over every register of both levels, the reference would move.
FLAT_CORNERS := slow:SS fast:FF
flat-timing:
	@mkdir -p build/flat_timing
	rm -f build/flat_timing/*.txt
	for mode in func shift; do \
	  for pair in $(FLAT_CORNERS); do \
	    corner=$${pair%%:*}; rc=$${pair##*:}; \
	    BLOCK=visor_eq MODE=$$mode CORNER=$$corner OUTPUT=build/flat_timing/visor_eq_$${mode}_$$corner.sdc \
	      $(OPENROAD) -no_init -exit scripts/handoff/resolve_sdc.tcl > build/flat_timing/sdc_$$mode.$$corner.log 2>&1 || exit 1; \
	    CORNER=$$corner MODE=$$mode REPORT=build/flat_timing/$$mode.$$corner.txt SDC=build/flat_timing/visor_eq_$${mode}_$$corner.sdc \
	      TOP_NETLIST=build/signoff/visor_eq/layout/final.v TOP_SPEF=build/signoff/visor_eq/parasitics/$$rc.spef \
	      LANE_NETLIST=build/signoff/eq_lane/layout/final.v LANE_SPEF=build/signoff/eq_lane/parasitics/$$rc.spef \
	      $(STA) -no_init -exit scripts/flat_timing/flat_timing.tcl > build/flat_timing/$$mode.$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	python3 scripts/flat_timing/summary.py build/flat_timing/func.slow.txt build/flat_timing/func.fast.txt \
	  build/flat_timing/shift.slow.txt build/flat_timing/shift.fast.txt --out build/flat_timing/summary.txt

# the project's own target checks, each one line an item; make -k shows every miss
OWN_CHECK := $(OPENROAD) -python -no_init -no_splash
PYTHON_EXE ?= python3
own-checks:
	$(OWN_CHECK) scripts/own_checks/lane_utilization.py
	$(OWN_CHECK) scripts/own_checks/channels.py
	$(OWN_CHECK) scripts/own_checks/outline.py
	$(OWN_CHECK) scripts/own_checks/keepout.py
	$(PYTHON_EXE) scripts/own_checks/keepout_gds.py
	$(OWN_CHECK) scripts/own_checks/slvt_share.py
	python3 scripts/own_checks/ir_sum.py

own-checks-test:
	python3 -m pytest scripts -q

# power by unit and group, register hold shares and SRAM access rates, from the sign-off runs of
# both levels in build/ and the working tree's RTL
.PHONY: power-profile
power-profile:
	@mkdir -p build/power_profile
	python3 scripts/power_profile build --work build/power_profile --source . --rows 15 | tee build/power_profile/profile.rst

# every output port of both levels against release 1.0, cycle for cycle, on every bench run
OUTPUT_COMPARE_COMMIT ?= 4f909d3
.PHONY: output-compare
output-compare:
	@mkdir -p build/output_compare
	status=0; \
	for level in eq_lane visor_eq; do \
	  python3 scripts/output_compare/output_compare.py --level $$level --commit $(OUTPUT_COMPARE_COMMIT) \
	    --out build/output_compare 2>&1 | tee build/output_compare/$$level.log || status=1; \
	done; \
	exit $$status

# parity error injection in the lane bench, which reaches into the deskew macro and so stays
# outside the sign-off bench; LANE_RTL lets it run on another copy of the lane's RTL. The clock
# gate's cell takes the model that the output comparison uses.
PARITY_BUILD ?= build/lane_parity
LANE_RTL ?= rtl/lane
.PHONY: bench-parity-fault
bench-parity-fault:
	@mkdir -p $(PARITY_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 -DPARITY_FAULT \
	  --Mdir $(PARITY_BUILD) --top-module eq_lane_tb -o lane_parity rtl/models/*.sv scripts/output_compare/icg_model.sv rtl/common/*.sv $(LANE_RTL)/*.sv \
	  tb/deskew_fault.sv tb/lane_rx_model.sv tb/lane_tx_model.sv tb/eq_lane_tb.sv \
	  > $(PARITY_BUILD)/build.log 2>&1 || (tail -20 $(PARITY_BUILD)/build.log; exit 1)
	$(PARITY_BUILD)/lane_parity +test=deskew > $(PARITY_BUILD)/run.log 2>&1
	@if grep -q 'BENCH FAIL' $(PARITY_BUILD)/run.log || ! grep -q '^BENCH PASS' $(PARITY_BUILD)/run.log \
	    || ! grep -q 'parity fault: 3 words' $(PARITY_BUILD)/run.log; then \
	  grep 'BENCH FAIL' $(PARITY_BUILD)/run.log; \
	  echo "bench-parity-fault: FAIL, see $(PARITY_BUILD)/run.log"; \
	  exit 1; \
	fi
	@echo "bench-parity-fault: PASS, three read words with an inverted parity bit set parity_err, a write of 0 kept it, a write of 1 cleared it"

# hand-off views: GDS, LEF, Liberty for each corner, netlists, parasitics and constraints
HANDOFF := build/handoff
handoff: build/visor_eq/views.done build/eq_lane/views.done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF)/logs
	sha256sum build/eq_lane/6_final.odb build/visor_eq/6_final.odb > $(HANDOFF)/sources.txt
	cp build/visor_eq/6_final.gds $(HANDOFF)/gds/visor_eq.gds
	cp build/eq_lane/6_final.gds $(HANDOFF)/gds/eq_lane.gds
	cp build/visor_eq/lane/eq_lane.lef $(HANDOFF)/lef
	$(OPENROAD) -python -no_init -no_splash scripts/handoff/notch_lef.py --database build/visor_eq/6_final.odb \
	  --lef build/visor_eq/views/visor_eq.lef --out $(HANDOFF)/lef/visor_eq.lef > $(HANDOFF)/logs/notch_lef.log 2>&1
	for corner in $(VIEW_CORNERS); do \
	  cp build/visor_eq/views/visor_eq_$$corner.lib build/visor_eq/lane/eq_lane_$$corner.lib $(HANDOFF)/lib || exit 1; \
	done
	cp build/visor_eq/6_final.spef $(HANDOFF)/spef/visor_eq.spef
	cp build/eq_lane/6_final.spef $(HANDOFF)/spef/eq_lane.spef
	for block in eq_lane visor_eq; do \
	  DATABASE=build/$$block/6_final.odb OUTPUT=$(HANDOFF)/netlist/$$block.v \
	    $(OPENROAD) -no_init -exit scripts/handoff/write_netlist.tcl > $(HANDOFF)/logs/netlist_$$block.log 2>&1 || exit 1; \
	  for mode in func shift; do \
	    for corner in $(VIEW_CORNERS); do \
	      BLOCK=$$block MODE=$$mode CORNER=$$corner OUTPUT=$(HANDOFF)/sdc/$${block}_$${mode}_$$corner.sdc \
	        $(OPENROAD) -no_init -exit scripts/handoff/resolve_sdc.tcl > $(HANDOFF)/logs/sdc_$${block}_$${mode}_$$corner.log 2>&1 || exit 1; \
	    done; \
	  done; \
	done
	cd $(HANDOFF) && find gds lef lib netlist spef sdc -type f | sort | xargs sha256sum > SHA256SUMS
	ls -R $(HANDOFF)

# read-back of the hand-off views in fresh sta sessions, against flat timing and the lane's sign-off
READBACK_CORNERS := slow fast
.PHONY: handoff-readback
handoff-readback:
	rm -rf $(HANDOFF)/readback
	mkdir -p $(HANDOFF)/readback
	for block in visor_eq eq_lane; do \
	  for mode in func shift; do \
	    for corner in $(READBACK_CORNERS); do \
	      BLOCK=$$block MODE=$$mode CORNER=$$corner HANDOFF=$(HANDOFF) REPORT=$(HANDOFF)/readback/$${block}_$${mode}_$$corner.txt \
	        $(STA) -no_init -exit scripts/handoff/readback.tcl > $(HANDOFF)/readback/$${block}_$${mode}_$$corner.log 2>&1 || exit 1; \
	    done; \
	  done; \
	done
	python3 scripts/handoff/compare.py --handoff $(HANDOFF) 2>&1 | tee $(HANDOFF)/readback/compare.txt

# the top's supply bumps for the drop analysis, from its power grid; the output is committed
.PHONY: bumps
bumps: build/visor_eq/3_pdn.odb
	DATABASE=$< OUTPUT=signoff/visor_eq_bumps.toml $(OPENROAD) -no_init -exit scripts/bumps/bump_sources.tcl
