# Physical flow of vpu_lane and vpu_cluster

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_THREADS ?= 8
# Detailed routing runs until no violation is left, up to iteration 64 (counted from 0); a smaller last
# iteration stops it early and leaves its violations in the layout, for a first look at the later stages
DRT_END_ITER ?= 64
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)

.PHONY: FORCE lane-synth lane-floorplan lane-gpl lane-place lane-check lane-abstract lane-cts lane-grt lane-route lane-route-eco lane-vt lane-final lane-gds lane-eco lane-picture lane-clock-eco \
	cluster-synth cluster-floorplan cluster-gpl cluster-place cluster-check cluster-cts cluster-grt cluster-route cluster-route-eco cluster-vt cluster-final cluster-gds cluster-eco cluster-picture cluster-clock-eco \
	cluster-macro-route flow-clean

FORCE:

design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# A stage depends on a key file that holds the hashes of its inputs and is rewritten only when they differ, so
# a stage reruns when the content of an input changes, not its date
define update_key
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: inputs of $(@F) changed"; fi
endef

flow_common = flow/common/platform.tcl flow/common/open.tcl

# A level's own estimate calibration, where it has one (flow/common/open.tcl reads it with the constraints), and
# the views of its hardened blocks, which every stage reads with the cells
level_common = $(flow_common) $(wildcard flow/$(1)/wire_rc.tcl) $($(1)_views)

# Stage rules of one level: $(1) short name, $(2) design
define level_rules
$(2)_rtl ?= $$(call design_files,designs/$(2).json)
$(2)_env = FLOW_DIR=flow BUILD_DIR=build/$(2) DESIGN=$(2)
$(2)_openroad = $$($(2)_env) $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS)

build/$(2)/keys/synth: $$($(2)_rtl) flow/common/synth.tcl flow/common/platform.tcl flow/$(2)/synth.tcl FORCE
	$$(update_key)

build/$(2)/1_synth.v: build/$(2)/keys/synth
	@mkdir -p build/$(2)/logs build/$(2)/reports
	@echo "flow: synthesis of $(2)"
	$$($(2)_env) RTL_FILES="$$($(2)_rtl)" $(YOSYS) -q -l build/$(2)/logs/1_synth.log -c flow/common/synth.tcl
	@cat build/$(2)/reports/synth_cells.txt

build/$(2)/keys/floorplan: build/$(2)/1_synth.v $$(call level_common,$(2)) flow/common/floorplan.tcl flow/common/scan.tcl flow/common/pins.tcl \
		flow/$(2)/setup.tcl flow/$(2)/synth.tcl flow/$(2)/floorplan.tcl flow/$(2)/grid.tcl $$(wildcard flow/$(2)/bumps.tcl) \
		constraints/$(2).func.sdc FORCE
	$$(update_key)

build/$(2)/2_floorplan.odb: build/$(2)/keys/floorplan
	@echo "flow: floorplan of $(2)"
	$$($(2)_openroad) -log build/$(2)/logs/2_floorplan.log flow/common/floorplan.tcl

build/$(2)/keys/gpl: build/$(2)/2_floorplan.odb $$(call level_common,$(2)) flow/common/gpl.tcl flow/common/scan.tcl \
		flow/$(2)/setup.tcl constraints/$(2).func.sdc FORCE
	$$(update_key)

build/$(2)/3_gpl.odb: build/$(2)/keys/gpl
	@echo "flow: global placement of $(2)"
	$$($(2)_openroad) -log build/$(2)/logs/3_gpl.log flow/common/gpl.tcl

build/$(2)/keys/place: build/$(2)/3_gpl.odb $$(call level_common,$(2)) flow/common/place.tcl flow/$(2)/setup.tcl \
		constraints/$(2).func.sdc FORCE
	$$(update_key)

build/$(2)/4_place.odb: build/$(2)/keys/place
	@echo "flow: repair and detailed placement of $(2)"
	$$($(2)_openroad) -log build/$(2)/logs/4_place.log flow/common/place.tcl

build/$(2)/keys/cts: build/$(2)/4_place.odb $$(call level_common,$(2)) flow/$(2)/clock.tcl flow/common/cts.tcl \
		flow/$(2)/setup.tcl constraints/$(2).func.sdc FORCE
	$$(update_key)

build/$(2)/5_cts.odb: build/$(2)/keys/cts
	@echo "flow: clock tree of $(2)"
	$$($(2)_openroad) -log build/$(2)/logs/5_cts.log flow/common/cts.tcl

build/$(2)/keys/grt: build/$(2)/5_cts.odb $$(call level_common,$(2)) flow/common/grt.tcl flow/common/route_repairs.tcl flow/$(2)/setup.tcl \
		constraints/$(2).func.sdc FORCE
	$$(update_key)

build/$(2)/6_grt.odb: build/$(2)/keys/grt
	@echo "flow: global routing of $(2)"
	$$($(2)_openroad) -log build/$(2)/logs/6_grt.log flow/common/grt.tcl

# The router's last iteration is part of the stage's key, so a capped route is redone once the cap changes
build/$(2)/keys/drt_end_iter: FORCE
	@mkdir -p $$(@D)
	@echo "$(DRT_END_ITER)" > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi

build/$(2)/keys/drt: build/$(2)/6_grt.odb $$(call level_common,$(2)) flow/common/drt.tcl flow/$(2)/setup.tcl \
		build/$(2)/keys/drt_end_iter FORCE
	$$(update_key)

build/$(2)/7_route.odb: build/$(2)/keys/drt
	@echo "flow: detailed routing of $(2)"
	DRT_END_ITER=$(DRT_END_ITER) $$($(2)_openroad) -log build/$(2)/logs/7_route.log flow/common/drt.tcl

# Timing ECO on the routed database: repairs on extracted wires, then only the changed nets are routed again.
# It stands outside the chain to the final stage: on the lane's clean route of the third full pass, its
# detailed route counted 1.5 million violations at 60% of its first iteration, so it was stopped.
build/$(2)/keys/eco: build/$(2)/7_route.odb $$(call level_common,$(2)) flow/common/route_eco.tcl flow/common/route_repairs.tcl \
		flow/common/eco_route.tcl flow/$(2)/setup.tcl \
		constraints/$(2).func.sdc build/$(2)/keys/drt_end_iter FORCE
	$$(update_key)

build/$(2)/7_eco.odb: build/$(2)/keys/eco
	@echo "flow: timing ECO of $(2)"
	DRT_END_ITER=$(DRT_END_ITER) $$($(2)_openroad) -log build/$(2)/logs/7_eco.log flow/common/route_eco.tcl

# Threshold-voltage ECO on the routed database: drivers of slow pins and cells on paths that miss setup take
# the SLVT flavour of their cell, which has the same outline and pins, so nothing moves and nothing is routed
# again; swaps that would break hold are taken back. The final stage applies the swaps to the routed database.
build/$(2)/keys/vt: build/$(2)/$$($(2)_routed).odb $$(call level_common,$(2)) flow/common/vt_eco.tcl flow/$(2)/setup.tcl \
		$$(wildcard flow/$(2)/vt.tcl) constraints/$(2).func.sdc FORCE
	$$(update_key)

build/$(2)/7_vt.swaps: build/$(2)/keys/vt
	@echo "flow: threshold-voltage ECO of $(2)"
	ROUTED_STAGE=$$($(2)_routed) $$($(2)_openroad) -log build/$(2)/logs/7_vt.log flow/common/vt_eco.tcl

build/$(2)/keys/final: build/$(2)/$$($(2)_routed).odb build/$(2)/7_vt.swaps $$(call level_common,$(2)) flow/common/final.tcl \
		flow/$(2)/setup.tcl constraints/$(2).func.sdc FORCE
	$$(update_key)

build/$(2)/final.odb: build/$(2)/keys/final
	@echo "flow: fill and final views of $(2)"
	ROUTED_STAGE=$$($(2)_routed) $$($(2)_openroad) -log build/$(2)/logs/8_final.log flow/common/final.tcl

build/$(2)/final.def build/$(2)/final.v build/$(2)/final.spef build/$(2)/final.streams: build/$(2)/final.odb

# Stream the layout with the kit's cell layouts. The kit's SRAMs are abstracts with no layout, so their cells
# stay empty.
build/$(2)/final.gds: build/$(2)/final.def build/$(2)/final.streams $$($(2)_gds_inputs)
	@echo "flow: GDS of $(2)"
	. build/$(2)/final.streams && $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output build/$(2)/klayout.lyt \
		--lef-files $$$$LEFS --reference-dir build/$(2)
	. build/$(2)/final.streams && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(2) \
		-rd in_def=build/$(2)/final.def -rd in_files="$$$$GDS" -rd seal_file= -rd out_file=build/$(2)/final.gds \
		-rd tech_file=build/$(2)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
		> build/$(2)/logs/9_gds.log 2>&1 || { tail -20 build/$(2)/logs/9_gds.log; exit 1; }
	@grep -E "ERROR|WARNING" build/$(2)/logs/9_gds.log | head -20 || true

$(1)-synth: build/$(2)/1_synth.v
$(1)-floorplan: build/$(2)/2_floorplan.odb
$(1)-gpl: build/$(2)/3_gpl.odb
$(1)-place: build/$(2)/4_place.odb
$(1)-cts: build/$(2)/5_cts.odb
$(1)-grt: build/$(2)/6_grt.odb
$(1)-route: build/$(2)/7_route.odb
$(1)-route-eco: build/$(2)/7_eco.odb
$(1)-vt: build/$(2)/7_vt.swaps
$(1)-final: build/$(2)/final.odb
$(1)-gds: build/$(2)/final.gds

$(1)-check: build/$(2)/3_gpl.odb
	CHECK_DB=$$(or $$(CHECK_DB),build/$(2)/3_gpl.odb) $$($(2)_openroad) -log build/$(2)/logs/check_floorplan.log \
		flow/check_floorplan.tcl

$(1)-picture: build/$(2)/4_place.odb
	$$($(2)_openroad) -log build/$(2)/logs/picture.log flow/common/picture.tcl
	klayout -zz -r flow/common/picture.py -rd source=build/$(2)/reports/picture.txt -rd image=build/$(2)/$(2).png

$(1)-eco: build/$(2)/4_place.odb
	$$($(2)_openroad) -log build/$(2)/logs/eco.log flow/$(2)/eco.tcl
endef

# The cluster places each lane from the placed lane's abstract
vpu_lane_views =
vpu_lane_gds_inputs =
vpu_cluster_gds_inputs = build/vpu_lane/final.gds
vpu_cluster_views = build/vpu_lane/abstract/vpu_lane.lef build/vpu_lane/abstract/vpu_lane_SS.lib \
	build/vpu_lane/abstract/vpu_lane_TT.lib build/vpu_lane/abstract/vpu_lane_FF.lib

# The routed database that the threshold-voltage ECO and the final stage take: each level's after its clock ECO
# (flow/<level>/clock_eco.tcl)
vpu_lane_routed = 7_clock
vpu_cluster_routed = 7_clock

$(eval $(call level_rules,lane,vpu_lane))
$(eval $(call level_rules,cluster,vpu_cluster))

# Clock ECO of a routed level on its routed wires' extraction, which a session of its own makes, with only the
# changed nets routed again: the lane's leaves get trims, the cluster's taps delay buffers. Each round starts
# from the database that the one before saved. The lane takes two, since a trim reroutes its tap's net and
# moves the leaves beside it by up to 9 ps (run record 'Lane clock trims').
vpu_lane_clock_rounds = 7_clock_1 7_clock
vpu_cluster_clock_rounds = 7_clock

define clock_eco_rules
build/$(2)/keys/clock_eco: build/$(2)/7_route.odb $$(call level_common,$(2)) flow/$(2)/clock_eco.tcl \
		flow/common/extract.tcl flow/common/eco_route.tcl flow/common/route_repairs.tcl flow/$(2)/setup.tcl \
		constraints/$(2).func.sdc build/$(2)/keys/drt_end_iter FORCE
	$$(update_key)

build/$(2)/7_clock.odb: build/$(2)/keys/clock_eco
	@from=7_route; for to in $$($(2)_clock_rounds); do \
		echo "flow: extraction of $(2) $$$$from"; \
		EXTRACT_STAGE=$$$$from $$($(2)_openroad) -log build/$(2)/logs/$$$${to}_extract.log flow/common/extract.tcl \
			|| exit 1; \
		echo "flow: clock ECO of $(2), $$$$from to $$$$to"; \
		CLOCK_ECO_FROM=$$$$from CLOCK_ECO_TO=$$$$to DRT_END_ITER=$$(DRT_END_ITER) $$($(2)_openroad) \
			-log build/$(2)/logs/$$$$to.log flow/$(2)/clock_eco.tcl || exit 1; \
		from=$$$$to; \
	done

$(1)-clock-eco: build/$(2)/7_clock.odb
endef
$(eval $(call clock_eco_rules,lane,vpu_lane))
$(eval $(call clock_eco_rules,cluster,vpu_cluster))

# Lane abstract, one corner a session. It comes from the routed lane with its extracted parasitics. With
# LANE_ABSTRACT_SOURCE set to an earlier stage (5_cts or 6_grt), it comes from that stage's database with
# placement parasitics, so that the cluster can be laid out while the lane is routed; such a cluster is laid out
# again from its floorplan once the routed lane's abstract replaces it.
LANE_ABSTRACT_SOURCE ?= final
ifeq ($(LANE_ABSTRACT_SOURCE),final)
lane_abstract_inputs = build/vpu_lane/final.odb build/vpu_lane/final.spef
else
lane_abstract_inputs = build/vpu_lane/$(LANE_ABSTRACT_SOURCE).odb
endif

build/vpu_lane/keys/abstract: $(lane_abstract_inputs) $(call level_common,vpu_lane) flow/common/abstract.tcl \
		constraints/vpu_lane.abstract.sdc FORCE
	$(update_key)

build/vpu_lane/abstract/vpu_lane.lef: build/vpu_lane/keys/abstract
	@mkdir -p $(@D)
	@for corner in SS TT FF; do \
		echo "flow: lane timing view at $$corner"; \
		CORNER=$$corner ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE) $(vpu_lane_openroad) -log build/vpu_lane/logs/abstract_$$corner.log flow/common/abstract.tcl || exit 1; \
	done

build/vpu_lane/abstract/vpu_lane_SS.lib build/vpu_lane/abstract/vpu_lane_TT.lib \
build/vpu_lane/abstract/vpu_lane_FF.lib: build/vpu_lane/abstract/vpu_lane.lef

lane-abstract: build/vpu_lane/abstract/vpu_lane.lef

# Nets of the three rotated SRAMs routed alone
cluster-macro-route: build/vpu_cluster/4_place.odb
	$(vpu_cluster_openroad) -log build/vpu_cluster/logs/macro_route.log flow/vpu_cluster/macro_route.tcl

flow-clean:
	rm -rf build/vpu_lane build/vpu_cluster build/flow_scratch
