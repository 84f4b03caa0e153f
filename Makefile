# Nottoway-VPU build

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
export THREADS

.PHONY: signoff-lane-run signoff-cluster-build
.PHONY: all ci unit cases bench-lane bench-cluster early-lane early-cluster check-selftest xprop model signoff clean \
	ci-cluster-floorplan cluster-floorplan-check \
	utilization slvt util-selftest scan-lane scan-cluster scan-selftest power-compare ir-margin power-selftest \
	flat-timing clock-insertion flat-views flat-selftest bumps-check bumps-selftest

all: ci

include flow/flow.mk

# model and case files
unit:
	$(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) model/gen_cases.py --check

# RTL checks of sign-off, both levels
bench-lane:
	signoff run signoff/vpu_lane.toml --only lock,design,bench,coverage --out build/ci/lane_bench

bench-cluster:
	signoff run signoff/vpu_cluster.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/cluster_bench

# constraints and taps before routing
early-lane: lane-gpl
	signoff run signoff/vpu_lane.toml --early build/vpu_lane/3_gpl.odb --out build/ci/lane_early

early-cluster: cluster-synth
	signoff run signoff/vpu_cluster.toml --early build/vpu_cluster/1_synth.v --out build/ci/cluster_early

# the floorplan check must fail on its bad input, with its own FAIL lines
check-selftest: build/vpu_lane/3_gpl.odb
	@mkdir -p build/ci
	@if $(MAKE) --no-print-directory lane-check CHECK_DB=tests/cases/check_floorplan_bad.def > build/ci/check_selftest.log 2>&1; then \
	  echo "floorplan check passed its bad input"; exit 1; fi
	@grep -q "check: FAIL" build/ci/check_selftest.log || { echo "floorplan check failed without a FAIL line"; exit 1; }
	@grep -q "check: FAIL 1 flops without scan, first cleared_flop" build/ci/check_selftest.log || \
	  { echo "floorplan check missed the plain flop with an asynchronous clear"; exit 1; }
	@echo "floorplan check: bad input rejected with $$(grep -c 'check: FAIL' build/ci/check_selftest.log) failures"

# the cluster's floorplan against the outline goals and the planned arrangement, on a lane abstract from global
# placement, and the check's rejection of the fourth full pass's 1.454 outline
ci-cluster-floorplan: build/vpu_lane/3_gpl.odb
	$(MAKE) --no-print-directory LANE_ABSTRACT_SOURCE=3_gpl cluster-floorplan-check bumps-check bumps-selftest

cluster-floorplan-check: build/vpu_cluster/2_floorplan.odb
	@mkdir -p build/ci
	CHECK_DB=build/vpu_cluster/2_floorplan.odb $(vpu_cluster_openroad) -log build/ci/cluster_floorplan_check.log \
		flow/check_floorplan.tcl
	@if CHECK_DB=tests/cases/cluster_outline_1454.def $(vpu_cluster_openroad) flow/check_floorplan.tcl \
		> build/ci/cluster_outline_selftest.log 2>&1; then echo "floorplan check passed the 1.454 outline"; exit 1; fi
	@grep -q "FAIL die_aspect 1.454" build/ci/cluster_outline_selftest.log || { echo "floorplan check missed the 1.454 aspect"; exit 1; }
	@grep -q "FAIL load staging SRAMs R0 and MY" build/ci/cluster_outline_selftest.log || { echo "floorplan check missed the staging SRAMs"; exit 1; }
	@echo "floorplan check: 1.454 outline rejected with $$(grep -c 'check: FAIL' build/ci/cluster_outline_selftest.log) failures"

# four-state reset check in Icarus, on the RTL as Yosys elaborates it, because
# Icarus 13 cannot elaborate the lane sources themselves
xprop:
	bash tests/xprop/run.sh yosys

# what CI runs
ci: unit cases bench-lane bench-cluster early-lane early-cluster lane-check check-selftest ci-cluster-floorplan xprop \
	util-selftest power-selftest handoff-selftest ir-maps-selftest

# lane utilization and SLVT share on the final layouts
OPENROAD ?= openroad
utilization:
	@mkdir -p build/util
	$(OPENROAD) -no_init -no_splash -exit -log build/util/utilization.log signoff/scripts/lane_utilization.tcl

slvt:
	@mkdir -p build/util
	$(OPENROAD) -no_init -no_splash -exit -log build/util/slvt.log signoff/scripts/slvt_share.tcl

# both must reject their bad inputs
util-selftest:
	@mkdir -p build/util
	SELF_TEST=1 $(OPENROAD) -no_init -no_splash -exit -log build/util/utilization_selftest.log \
		signoff/scripts/lane_utilization.tcl
	SELF_TEST=1 $(OPENROAD) -no_init -no_splash -exit -log build/util/slvt_selftest.log signoff/scripts/slvt_share.tcl

# scan shift through every chain of the final netlists
SCAN_FLAGS ?=
scan-lane:
	$(PYTHON) tests/scan/scan_shift.py lane $(SCAN_FLAGS)

scan-cluster:
	$(PYTHON) tests/scan/scan_shift.py cluster $(SCAN_FLAGS)

# the scan check must reject a lane netlist with two broken chains
scan-selftest:
	@mkdir -p build/scan
	@if $(PYTHON) tests/scan/scan_shift.py lane $(SCAN_FLAGS) --break tests/cases/scan_broken_chains/edits.txt \
	  > build/scan/selftest.log 2>&1; then echo "scan check passed its broken chains"; exit 1; fi
	@grep -q "FAIL chain 1 failed in simulation" build/scan/selftest.log || { echo "scan check missed the tied scan enable"; exit 1; }
	@grep -q "FAIL chain 2 broken" build/scan/selftest.log || { echo "scan check missed the moved scan input"; exit 1; }
	@echo "scan check: broken chains rejected"

# standard-cell power of the virus against the sustained workload, on the routed lane and on the routed top's own
# cells, whose lanes are taken on their SS abstract (an empty POWER_CLUSTER_SPEF estimates from placement)
POWER_CLUSTER_ODB ?= build/vpu_cluster/final.odb
POWER_CLUSTER_SPEF ?= build/vpu_cluster/final.spef
POWER_LANE_LIB ?= build/vpu_lane/abstract/vpu_lane_SS.lib
power-compare:
	$(PYTHON) signoff/scripts/power_compare.py --odb build/vpu_lane/final.odb --spef build/vpu_lane/final.spef \
		--cluster-odb $(POWER_CLUSTER_ODB) $(if $(POWER_CLUSTER_SPEF),--cluster-spef $(POWER_CLUSTER_SPEF)) \
		--lane-lib $(POWER_LANE_LIB)

# drop on each rail at 1.25 times the virus power, lane and top added, from both sign-off runs
ir-margin:
	$(PYTHON) signoff/scripts/ir_margin.py

# both must reject their bad inputs
power-selftest:
	$(PYTHON) signoff/scripts/power_compare.py --self-test
	$(PYTHON) signoff/scripts/ir_margin.py --self-test

# IR drop maps of both rails at 1.25 times the virus power, from both levels' sign-off runs
.PHONY: ir-maps ir-maps-selftest handoff handoff-check handoff-selftest
IR_LANE_DIR ?= build/signoff/vpu_lane
IR_CLUSTER_DIR ?= build/signoff/vpu_cluster
IR_DEF ?= build/vpu_cluster/final.def
IR_MAPS_DIR ?= runs
ir_maps = $(PYTHON_EXE) signoff/scripts/ir_maps.py --lane $(IR_LANE_DIR) --cluster $(IR_CLUSTER_DIR) --def $(IR_DEF)
ir_map_inputs = $(foreach folder,$(IR_LANE_DIR) $(IR_CLUSTER_DIR),$(folder)/report.json $(folder)/ir/VDD.voltage.csv \
	$(folder)/ir/VSS.voltage.csv) $(IR_DEF)

ir-maps:
	$(ir_maps) --out $(IR_MAPS_DIR)

# the maps must stop on a broken, empty or missing voltage file
ir-maps-selftest:
	$(PYTHON_EXE) signoff/scripts/ir_maps.py --self-test

# Hand-off views of both levels in build/handoff. The layout files that exist are given to make as old (-o), so
# that a changed source never starts the layout again from here; the views follow the layout's content through
# key files of their own.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_THREADS ?= 2
handoff_openroad = $(OPENROAD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
handoff_layout = $(foreach level,vpu_lane vpu_cluster,$(addprefix build/$(level)/final.,odb def spef v streams gds))
handoff_files = $(foreach level,vpu_lane vpu_cluster,$(addprefix $(HANDOFF_DIR)/$(level),.gds .lef .v .physical.v \
	.odb.txt _SS.lib _TT.lib _FF.lib _SS.spef _TT.spef _FF.spef .func.sdc .shift.sdc)) \
	$(HANDOFF_DIR)/ir_map_VDD.png $(HANDOFF_DIR)/ir_map_VSS.png

handoff:
	@for odb in build/vpu_lane/final.odb build/vpu_cluster/final.odb; do \
		test -f $$odb || { echo "handoff: $$odb is missing, so there is no final layout to hand off"; exit 1; }; \
	done
	$(MAKE) --no-print-directory $(HANDOFF_WORK)/views $(addprefix -o ,$(wildcard $(handoff_layout)))
	$(PYTHON) signoff/scripts/check_handoff.py $(HANDOFF_DIR)

handoff-check:
	$(PYTHON) signoff/scripts/check_handoff.py $(HANDOFF_DIR)

# the check must pass a small good folder and fail each bad case in tests/cases/handoff. Their netlists,
# parasitics and streams are never committed, so make_handoff_case.py writes them into build/handoff_selftest.
handoff-selftest:
	$(PYTHON) signoff/scripts/check_handoff.py --self-test

$(HANDOFF_WORK)/views: $(handoff_files)
	@touch $@

# Sign-off's parasitics of every corner, when they are newer than the final database
handoff_signoff_spef = $(shell for corner in SS TT FF; do \
	test build/signoff/$(1)/parasitics/$$corner.spef -nt build/$(1)/final.odb || exit 0; done; echo yes)

# Views of one level: $(1) design
define handoff_rules
$(HANDOFF_WORK)/$(1).key: build/$(1)/final.odb build/$(1)/final.def build/$(1)/final.spef build/$(1)/final.gds FORCE
	$$(update_key)

$(HANDOFF_DIR)/$(1).gds: $(HANDOFF_WORK)/$(1).key
	@mkdir -p $$(@D)
	cp build/$(1)/final.gds $$@

$(HANDOFF_DIR)/$(1).lef: build/$(1)/abstract/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)_%.lib: build/$(1)/abstract/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1).%.sdc: constraints/$(1).%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1).v $(HANDOFF_DIR)/$(1).physical.v $(HANDOFF_DIR)/$(1).odb.txt &: $(HANDOFF_WORK)/$(1).key \
		flow/common/handoff_view.tcl
	@echo "handoff: netlists and database facts of $(1)"
	HANDOFF_VIEW=netlist DESIGN=$(1) HANDOFF_ODB=build/$(1)/final.odb HANDOFF_DIR=$(HANDOFF_DIR) \
		$(handoff_openroad) -log $(HANDOFF_WORK)/$(1)_netlist.log flow/common/handoff_view.tcl

ifeq ($(call handoff_signoff_spef,$(1)),yes)
$(HANDOFF_DIR)/$(1)_%.spef: build/signoff/$(1)/parasitics/%.spef
	@mkdir -p $$(@D)
	cp $$< $$@
else
$(HANDOFF_DIR)/$(1)_%.spef: $(HANDOFF_WORK)/$(1).key flow/common/handoff_view.tcl
	@echo "handoff: $(1) extracted at $$*, since sign-off's parasitics are missing or older than the database"
	HANDOFF_VIEW=spef CORNER=$$* DESIGN=$(1) HANDOFF_ODB=build/$(1)/final.odb HANDOFF_DIR=$(HANDOFF_DIR) \
		$(handoff_openroad) -log $(HANDOFF_WORK)/$(1)_$$*_spef.log flow/common/handoff_view.tcl
endif
endef

$(eval $(call handoff_rules,vpu_lane))
$(eval $(call handoff_rules,vpu_cluster))

# Cluster abstract, one corner a session, as the lane's
cluster_abstract = build/vpu_cluster/abstract
$(cluster_abstract)/vpu_cluster.lef $(cluster_abstract)/vpu_cluster_SS.lib $(cluster_abstract)/vpu_cluster_TT.lib \
$(cluster_abstract)/vpu_cluster_FF.lib &: $(HANDOFF_WORK)/vpu_cluster.key $(vpu_cluster_views) flow/common/abstract.tcl \
		constraints/vpu_cluster.abstract.sdc
	@mkdir -p $(cluster_abstract)
	@for corner in SS TT FF; do \
		echo "handoff: cluster timing view at $$corner"; \
		CORNER=$$corner ABSTRACT_SOURCE=final $(vpu_cluster_env) $(handoff_openroad) \
			-log $(HANDOFF_WORK)/vpu_cluster_abstract_$$corner.log flow/common/abstract.tcl || exit 1; \
	done

$(HANDOFF_DIR)/ir_map_VDD.png $(HANDOFF_DIR)/ir_map_VSS.png &: $(ir_map_inputs) $(HANDOFF_WORK)/vpu_cluster.key \
		signoff/scripts/ir_maps.py signoff/scripts/ir_margin.py
	$(ir_maps) --out $(HANDOFF_DIR)

# flat timing and clock insertion across the hierarchy, on sign-off's views of both levels
STA ?= sta
flat_sta = $(STA) -no_init -no_splash -exit

flat-timing:
	$(flat_sta) signoff/scripts/flat_timing.tcl

clock-insertion:
	$(flat_sta) signoff/scripts/clock_insertion.tcl

# views for the self-tests before routing: the lane after its clock tree, the cluster placed
FLAT_LANE_ODB ?= build/vpu_lane/5_cts.odb
FLAT_CLUSTER_ODB ?= build/vpu_cluster/4_place.odb
flat_placed = $(OPENROAD) -no_init -no_splash -exit -threads 2 signoff/scripts/flat_placed.tcl

flat-views:
	FLAT_LEVEL=vpu_lane FLAT_ODB=$(FLAT_LANE_ODB) $(flat_placed)
	FLAT_LEVEL=vpu_cluster FLAT_ODB=$(FLAT_CLUSTER_ODB) $(flat_placed)

# every case in tests/cases/flat_* must make the scripts fail with its expected line
flat_views = FLAT_LANE_OUT=build/flat/views/vpu_lane FLAT_CLUSTER_OUT=build/flat/views/vpu_cluster

flat-selftest: flat-views
	$(flat_views) FLAT_CLOCKS=ideal FLAT_SELFTEST=all $(flat_sta) signoff/scripts/flat_timing.tcl
	$(flat_views) FLAT_SELFTEST=all $(flat_sta) signoff/scripts/clock_insertion.tcl

# Rebuild both levels to GDS, run sign-off on the lane while the cluster is built on its abstract, then on the
# cluster, then the project's own scripts, and write the results table. A failing step does not stop the
# others; the target fails at the end. SIGNOFF_JOBS pins the cores of each sign-off run (SIGNOFF_LANE_JOBS the
# lane's, which shares the machine with the cluster's build), SIGNOFF_RECORD=--record writes its figures to
# runs/signoff.csv.
OWN_CHECKS = xprop scan-lane scan-cluster flat-timing clock-insertion utilization slvt power-compare ir-margin
SIGNOFF_JOBS ?= 10
SIGNOFF_LANE_JOBS ?= 4
SIGNOFF_RECORD ?=
signoff:
	$(MAKE) lane-gds lane-abstract
	@mkdir -p build/own
	@rm -f build/own/*.status
	$(MAKE) -j 2 signoff-lane-run signoff-cluster-build
	-signoff run signoff/vpu_cluster.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)
	@for check in $(OWN_CHECKS); do \
	  echo "signoff: own check $$check"; \
	  $(MAKE) --no-print-directory $$check > build/own/$$check.log 2>&1; echo $$? > build/own/$$check.status; \
	done
	$(PYTHON) signoff/scripts/results.py

# The two halves of make signoff that run side by side
signoff-lane-run:
	-signoff run signoff/vpu_lane.toml -j $(SIGNOFF_LANE_JOBS) $(SIGNOFF_RECORD)

signoff-cluster-build:
	$(MAKE) cluster-gds bumps-check

# The cluster's sign-off reads the bump feed points from a committed copy of what its floorplan wrote
BUMPS_FILE ?= signoff/vpu_cluster.bumps.toml
bumps-check: build/vpu_cluster/2_floorplan.odb
	@cmp build/vpu_cluster/reports/power_sources.toml $(BUMPS_FILE) || { \
	  echo "bumps: $(BUMPS_FILE) differs from the floorplan's build/vpu_cluster/reports/power_sources.toml"; \
	  exit 1; }
	@echo "bumps: $(BUMPS_FILE) matches the floorplan"

# the comparison must fail on a copy with one feed point moved
bumps-selftest:
	@if $(MAKE) --no-print-directory bumps-check BUMPS_FILE=tests/cases/bumps_moved/vpu_cluster.bumps.toml; then \
	  echo "bumps-selftest: a moved feed point passed"; exit 1; fi
	@echo "bumps-selftest: a moved feed point fails"

# memory ordering models, outside CI
model:
	bash model/murphi/run.sh

clean:
	rm -rf build/ci
