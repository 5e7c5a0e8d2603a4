# -----------------------------------------------------------------------------
# Makefile  Build, check and sign-off targets of Bangkok-MVS
# -----------------------------------------------------------------------------

SHELL      := /bin/bash
FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 8
export FLOW_HOME NUM_CORES

LANE_RESULTS = build/mvs_lane/results/asap7/mvs_lane/base
LANE_REPAIR  = build/mvs_lane/repair/results/asap7/mvs_lane/eco
TOP_RESULTS  = build/mvs_top/results/asap7/mvs_top/base
TOP_REPAIR   = build/mvs_top/repair/results/asap7/mvs_top/eco
# Hold buffers of the top's ECO, as a share of the instances: the resizer's
# default of 20% added 6,756 on top run 19b, whose route did not converge.
TOP_HOLD_BUFFER_PERCENT ?= 2

.PHONY: ci bench cases lane-synth lane-place top-synth top-place lane-gds lane-repair top-gds top-repair handoff handoff-frozen \
        early check-floorplan mutants signoff clean pictures kit-update eco-lane eco-top

# =============================================================================
# Verification
# =============================================================================

cases:
	python3 model/gen_cases.py

bench:
	signoff run signoff/mvs_lane.toml --only lock,design,bench --out build/signoff/bench_lane
	signoff run signoff/mvs_top.toml --only lock,design,bench --out build/signoff/bench_top

mutants:
	signoff run signoff/mvs_top.toml --only mutants --out build/signoff/mutants_top

# =============================================================================
# Implementation
# =============================================================================

lane-synth:
	scripts/flow_stage.sh mvs_lane synth

lane-place:
	scripts/flow_stage.sh mvs_lane place

top-synth:
	scripts/flow_stage.sh mvs_top synth

top-place:
	scripts/flow_stage.sh mvs_top place

# The routed lane takes five rounds of repair on its extracted parasitics
# (hold, slew, setup), the later ones with a 5 ps hold margin, and the views
# are written from the last. Each round runs on six threads, pinned, since the
# detailed route's result depends on the thread count.
lane-gds:
	scripts/flow_stage.sh mvs_lane finish
	$(MAKE) lane-repair
	flow/mvs_lane/write_views.sh $(LANE_REPAIR)/6_final.odb

lane-repair:
	ECO_KIT=installed ECO_THREADS=6 eco/eco.sh mvs_lane $(LANE_RESULTS)/6_final.odb build/mvs_lane/repair_1
	for round in 2 3 4 5; do \
	    ECO_KIT=installed ECO_HOLD_MARGIN=5 ECO_THREADS=6 eco/eco.sh mvs_lane \
	        build/mvs_lane/repair_$$((round - 1))/results/asap7/mvs_lane/eco/6_final.odb \
	        build/mvs_lane/repair_$$round || exit 1; \
	done
	rm -rf build/mvs_lane/repair
	cp -r build/mvs_lane/repair_5 build/mvs_lane/repair

top-gds: lane-gds
	scripts/flow_stage.sh mvs_top finish
	$(MAKE) top-repair

# The routed top takes two rounds on its extracted parasitics. The first mends
# the clock tree (eco/clock_feeds.tcl): the port groups' feeds, late leaves and
# far registers, and routes them again. The second repairs slew, setup and
# hold on the first one's route, with the document port's inputs left out of
# hold repair and hold buffers bounded as in eco-top. Its setup repair splits
# no loads: on top run 26 one split put a BUFx2 on 34.8 fF behind score_ready,
# and the round ended at -105.3 ps at SS, against -57.1 ps without splits. Its
# hold repair keeps 40 ps of setup slack on the paths that it buffers, since
# it prices its new nets without wire (eco/eco.tcl).
top-repair:
	ECO_KIT=installed ECO_CLOCK_FEEDS=1 ECO_THREADS=8 LANE_ECO_VIEWS=build/mvs_lane/views \
	    eco/eco.sh mvs_top $(TOP_RESULTS)/6_final.odb build/mvs_top/repair_1
	ECO_KIT=installed ECO_CLOCK_TRIMS=1 ECO_THREADS=8 ECO_HOLD_BUFFER_PERCENT=$(TOP_HOLD_BUFFER_PERCENT) \
	    ECO_SETUP_SEQUENCE=unbuffer,sizeup,swap,buffer ECO_HOLD_SETUP_MARGIN=40 \
	    ECO_HOLD_SKIP_PORTS='doc_data[*] doc_valid' LANE_ECO_VIEWS=build/mvs_lane/views \
	    eco/eco.sh mvs_top build/mvs_top/repair_1/results/asap7/mvs_top/eco/6_final.odb build/mvs_top/repair_2
	rm -rf build/mvs_top/repair
	cp -r build/mvs_top/repair_2 build/mvs_top/repair

handoff:
	scripts/handoff.sh

handoff-frozen:
	HANDOFF_OUT=build/handoff_frozen scripts/handoff.sh frozen

# =============================================================================
# Kit update
# =============================================================================

eco-lane:
	ECO_KIT=derived ECO_HOLD_MARGIN=5 ECO_THREADS=6 eco/eco.sh mvs_lane $(LANE_REPAIR)/6_final.odb build/eco/mvs_lane

# The document port's inputs are left out of the top's hold repair: their
# hold buffers were legalized away from the full west windows, and the pin
# nets then carried up to 77 fF and missed setup by 863 ps at SS.
eco-top:
	ECO_KIT=derived ECO_THREADS=8 ECO_HOLD_BUFFER_PERCENT=$(TOP_HOLD_BUFFER_PERCENT) ECO_HOLD_SKIP_PORTS='doc_data[*] doc_valid' \
	    LANE_ECO_VIEWS=build/eco/mvs_lane/views eco/eco.sh mvs_top $(TOP_REPAIR)/6_final.odb build/eco/mvs_top

# =============================================================================
# Checks
# =============================================================================

early: lane-place top-synth
	signoff run signoff/mvs_lane.toml --early $(LANE_RESULTS)/3_place.odb --out build/signoff/early_lane
	signoff run signoff/mvs_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early_top

check-floorplan: lane-place
	scripts/check_lane_targets.sh $(LANE_RESULTS)/3_place.odb

ci:
	scripts/ci.sh

kit-update:
	python3 scripts/kit_update.py
	python3 tests/kit_update/check_derived_kit.py

pictures:
	$(PYTHON_EXE) scripts/layout_picture.py $(LANE_REPAIR)/6_final.gds runs/mvs_lane_routed.png:1000
	$(PYTHON_EXE) scripts/layout_picture.py $(TOP_REPAIR)/6_final.gds runs/mvs_top_routed.png:1600 \
	    runs/mvs_top_routed_small.png:800
	$(PYTHON_EXE) scripts/layout_picture.py build/eco/mvs_top/results/asap7/mvs_top/eco/6_final.gds \
	    runs/mvs_top_eco_small.png:800

signoff:
	scripts/signoff.sh

clean:
	rm -rf build/mvs_lane build/mvs_top build/signoff build/handoff
