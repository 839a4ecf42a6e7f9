SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
YOSYS ?= yosys
OPENROAD ?= openroad
TIME := /usr/bin/time
# the image is drawn without a display
export QT_QPA_PLATFORM := offscreen

LIB_TCL := flow/lib/platform.tcl flow/lib/init.tcl

# each block adds its name to BLOCKS, its RTL to NAME_SOURCES and its SDC to NAME_SDC
BLOCKS :=
include $(wildcard flow/*/block.mk)

# stage rule: block, stage, script, input database, further inputs
define stage_rule
build/$(1)/$(2).odb: $(3) build/$(1)/$(4) $(LIB_TCL) flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/$(1)/eco.tcl $($(1)_SDC) $(5)
	@mkdir -p build/$(1)/logs
	BLOCK=$(1) $(TIME) -a -o build/$(1)/logs/times.txt -f "$(2) %e s" $(OPENROAD) -no_init -exit $(3) 2>&1 | tee build/$(1)/logs/$(2).log
endef

define block_rules
build/$(1)/1_synth.v: flow/lib/synth.tcl flow/lib/platform.tcl flow/$(1)/setup.tcl $$($(1)_SOURCES)
	@mkdir -p build/$(1)/logs
	BLOCK=$(1) $(TIME) -a -o build/$(1)/logs/times.txt -f "1_synth %e s" $(YOSYS) -c flow/lib/synth.tcl > build/$(1)/logs/1_synth.log 2>&1 || (tail -20 build/$(1)/logs/1_synth.log; exit 1)
	@grep -E "cells$$$$|Chip area" build/$(1)/reports/synth_stat.txt

$(call stage_rule,$(1),2_floorplan,flow/lib/floorplan.tcl,1_synth.v,flow/$(1)/floorplan.tcl)
$(call stage_rule,$(1),3_pdn,flow/lib/pdn.tcl,2_floorplan.odb,)
$(call stage_rule,$(1),4_1_gplace,flow/lib/place_global.tcl,3_pdn.odb,)
$(call stage_rule,$(1),4_2_repair,flow/lib/place_repair.tcl,4_1_gplace.odb,)
$(call stage_rule,$(1),4_place,flow/lib/place_detail.tcl,4_2_repair.odb,)

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-gplace $(1)-repair $(1)-place $(1)-checks $(1)-clean
$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-pdn: build/$(1)/3_pdn.odb
$(1)-gplace: build/$(1)/4_1_gplace.odb
$(1)-repair: build/$(1)/4_2_repair.odb
$(1)-place: build/$(1)/4_place.odb

$(1)-checks: build/$(1)/4_1_gplace.odb
	BLOCK=$(1) STAGE=4_1_gplace $(OPENROAD) -no_init -exit flow/lib/checks.tcl 2>&1 | tee build/$(1)/logs/checks.log
	BLOCK=$(1) STAGE=4_1_gplace $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee build/$(1)/logs/check_floorplan.log

$(1)-clean:
	rm -rf build/$(1)/*.odb build/$(1)/*.v build/$(1)/logs build/$(1)/reports
endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

.PHONY: ci-flow
ci-flow: eq_lane-checks

# continuous integration: model self-check, sign-off of sources and bench on both levels,
# the partition through global placement with its checks, and the early constraint checks
SIGNOFF ?= signoff
CI_FUNCTION := lock,design,bench

.PHONY: ci ci-model ci-function ci-early
ci: ci-model ci-function ci-flow ci-early

ci-model:
	python3 -m pytest model -q

ci-function:
	$(SIGNOFF) run signoff/eq_lane.toml --only $(CI_FUNCTION) --out build/ci/eq_lane_function
	$(SIGNOFF) run signoff/visor_eq.toml --only $(CI_FUNCTION) --out build/ci/visor_eq_function

ci-early: build/eq_lane/4_1_gplace.odb build/visor_eq/1_synth.v
	$(SIGNOFF) run signoff/eq_lane.toml --early build/eq_lane/4_1_gplace.odb --out build/ci/eq_lane_early
	$(SIGNOFF) run signoff/visor_eq.toml --early build/visor_eq/1_synth.v --out build/ci/visor_eq_early
