# IMPLEMENTATION FLOW
export FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= $(BUILD)/bpa
# Every stage runs at this thread count, so that a stage run again on the
# same inputs gives the same database. Run records name it.
FLOW_CORES = 12
FLOW_RESULTS = $(FLOW_DIR)/results
PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin. SDF* is left usable so that repair can size and
# swap the scan flops once they are in. SLVT is kept out of synthesis.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_*
SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL

# The flow's make in a work folder $(1).
ORFS_IN = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(1)) \
	RESULTS_DIR=$(abspath $(1))/results \
	LOG_DIR=$(abspath $(1))/logs \
	REPORTS_DIR=$(abspath $(1))/reports \
	OBJECTS_DIR=$(abspath $(1))/objects \
	NUM_CORES=$(FLOW_CORES)
ORFS = $(call ORFS_IN,$(FLOW_DIR))

OPENROAD = openroad -no_init -no_splash -threads $(FLOW_CORES) -exit

# Vt mix of every stage built so far.
VT_STAGES = 1_synth 2_1_floorplan 3_3_place_gp 3_5_place_dp
VT_MIX = CHECK_ODB="$$(for stage in $(VT_STAGES); do ls $(FLOW_RESULTS)/$$stage.odb 2>/dev/null; done)" \
	$(OPENROAD) scripts/vt_mix.tcl

.PHONY: synth floorplan place ci-place vt-mix floorplan-check floorplan-check-test clean-flow

# STAGE INPUTS BY CONTENT
# Each stage's rule depends on the result of the stage before it and on a
# stamp of its own inputs: the files it reads and the settings of this file
# that it reads, with the thread count. scripts/stage_stamp.py rewrites a
# stamp only when that content changes, so a fresh checkout beside a kept
# build folder redoes only the stages whose inputs changed, and the stages
# after them. The flow's own stage targets go by file date, so the rules
# below call its do- targets, which do not. The kit and the tools are not
# stamped.
STAMP_DIR = $(FLOW_DIR)/stamps
# $(1) stage, $(2) settings, $(3) files.
STAMP = $(shell python3 scripts/stage_stamp.py $(STAMP_DIR)/$(1) --settings 'threads $(FLOW_CORES) $(2)' $(3))
RTL_INPUTS := design.json $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
# Read by every stage: the flow's settings, wire parasitics, constraints
# and the reports that the stage scripts source.
FLOW_COMMON = flow/config.mk flow/layer_rc.tcl flow/bpa_func.sdc flow/timing_report.tcl flow/corner_report.tcl
FLOORPLAN_TNS = 10

STAMP_synth := $(call STAMP,synth,$(SYNTH_DONT_USE),$(RTL_INPUTS) $(FLOW_COMMON))
STAMP_floorplan := $(call STAMP,floorplan,$(FLOW_DONT_USE) tns $(FLOORPLAN_TNS),$(FLOW_COMMON) \
	flow/floorplan_setup.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl)
STAMP_place := $(call STAMP,place,$(FLOW_DONT_USE),$(FLOW_COMMON) \
	flow/global_place_post.tcl flow/scan_stitch.tcl flow/detail_place_post.tcl)

# STAGES
SYNTH_ODB = $(FLOW_RESULTS)/1_synth.odb
FLOORPLAN_ODB = $(FLOW_RESULTS)/2_floorplan.odb
PLACE_ODB = $(FLOW_RESULTS)/3_place.odb

$(SYNTH_ODB): $(STAMP_synth)
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth

synth: $(SYNTH_ODB)

# Repair before placement sees no wires, so it takes only the worst tenth of
# the failing endpoints. On all of them the step runs for most of an hour.
$(FLOORPLAN_ODB): $(SYNTH_ODB) $(STAMP_floorplan)
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' TNS_END_PERCENT=$(FLOORPLAN_TNS) do-floorplan

floorplan: $(FLOORPLAN_ODB)

$(PLACE_ODB): $(FLOORPLAN_ODB) $(STAMP_place)
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-place
	$(VT_MIX)

place: $(PLACE_ODB)

# CI: THROUGH GLOBAL PLACEMENT
ci-place: $(FLOORPLAN_ODB) $(STAMP_place)
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	set -o pipefail; CHECK_ODB=$(PLACED_ODB) CHECK_SDC=flow/bpa_func.sdc \
		$(OPENROAD) scripts/ci_place_check.tcl 2>&1 | tee $(FLOW_DIR)/logs/ci_place_check.log
	$(VT_MIX)

# OWN CHECKS
vt-mix:
	$(VT_MIX)

floorplan-check:
	CHECK_ODB=$(PLACED_ODB) CHECK_SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb \
		$(OPENROAD) scripts/floorplan_check.tcl

# A placed design with one pin moved to the wrong edge must fail the check.
floorplan-check-test:
	CHECK_ODB=$(PLACED_ODB) CASE_ODB=$(FLOW_DIR)/objects/wrong_pin_side.odb \
		$(OPENROAD) tests/cases/floorplan_wrong_pin_side.tcl
	! CHECK_ODB=$(FLOW_DIR)/objects/wrong_pin_side.odb CHECK_SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb \
		$(OPENROAD) scripts/floorplan_check.tcl

# SCAN SHIFT SIMULATION
# The stitch in global placement writes the chain list next to the database.
# The tree stage orders the chains along the leaves again and writes
# scan_chains_cts.txt: a database from the tree on goes with that list.
SCAN_SIM_ODB ?= $(PLACED_ODB)
SCAN_SIM_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
SCAN_SIM = python3 scripts/scan_shift_sim.py --threads $(FLOW_CORES)
SCAN_SIM_TEST_LOG = $(FLOW_DIR)/logs/scan_sim_test.log

.PHONY: scan-sim scan-sim-test

scan-sim:
	set -o pipefail; $(SCAN_SIM) --chains $(SCAN_SIM_CHAINS) --odb $(SCAN_SIM_ODB) --work $(FLOW_DIR)/objects/scan_sim \
		2>&1 | tee $(FLOW_DIR)/logs/scan_sim.log

# With chain 3 cut open and two links of chain 9 swapped, the simulation must
# fail on those two chains and on no other.
scan-sim-test:
	CHECK_ODB=$(PLACED_ODB) CASE_ODB=$(FLOW_DIR)/objects/scan_broken_chains.odb \
		$(OPENROAD) tests/cases/scan_broken_chains.tcl
	set -o pipefail; ! $(SCAN_SIM) --chains $(FLOW_RESULTS)/scan_chains.txt --odb $(FLOW_DIR)/objects/scan_broken_chains.odb \
		--work $(FLOW_DIR)/objects/scan_sim_test 2>&1 | tee $(SCAN_SIM_TEST_LOG)
	grep -q '^chain  3: FAIL' $(SCAN_SIM_TEST_LOG)
	grep -q '^chain  9: FAIL' $(SCAN_SIM_TEST_LOG)
	grep -q '^scan sim: FAIL, 2 of 16 chains$$' $(SCAN_SIM_TEST_LOG)

clean-flow:
	rm -rf $(FLOW_DIR)

# CLOCK TREES, ROUTING AND FINISH
# Each stage starts from the results already in FLOW_DIR, so a stage can be run
# again on its own. A missing placement is built first.
CTS_ODB = $(FLOW_RESULTS)/4_cts.odb
GRT_ODB = $(FLOW_RESULTS)/5_1_grt.odb
FILLED_ODB = $(FLOW_RESULTS)/5_3_fillcell.odb
ECO_GRT_ODB = $(FLOW_RESULTS)/5_4_eco_grt.odb
ECO_ODB = $(FLOW_RESULTS)/5_4_eco.odb
ROUTED_ODB = $(FLOW_RESULTS)/5_route.odb
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
VIEW_CORNERS = slow fast

# Clock tree figures of one database at every corner: $(1) database, $(2) SPEF
# stem or empty for placement estimates, $(3) report name.
CLOCK_CHECK = for corner in $(VIEW_CORNERS); do \
	CHECK_CORNER=$$corner CHECK_ODB=$(1) CHECK_SDC=flow/bpa_func.sdc \
	CHECK_SPEF=$(if $(2),$(2)_$$corner.spef) CHECK_REPORT=$(FLOW_DIR)/reports/clock_$(3)_$$corner.rpt \
	$(OPENROAD) scripts/clock_check.tcl || exit 1; done

.PHONY: cts grt eco eco-round1 route final views route-picture clock-check clock-check-test

STAMP_cts := $(call STAMP,cts,$(FLOW_DONT_USE),$(FLOW_COMMON) flow/cts_pre.tcl flow/cts_post.tcl flow/scan_reorder.tcl)
STAMP_grt := $(call STAMP,grt,$(FLOW_DONT_USE),$(FLOW_COMMON) flow/route_pre.tcl flow/route_post.tcl)
STAMP_droute := $(call STAMP,droute,$(FLOW_DONT_USE),$(FLOW_COMMON))

$(CTS_ODB): $(PLACE_ODB) $(STAMP_cts)
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-cts

cts: $(CTS_ODB) clock-check

clock-check: $(CTS_ODB)
	$(call CLOCK_CHECK,$(CTS_ODB),,cts)

# A tree with one input register clocked late must fail the clock check, on
# that register.
clock-check-test: $(CTS_ODB)
	CHECK_ODB=$(CTS_ODB) CASE_ODB=$(FLOW_DIR)/objects/late_port_register.odb \
		$(OPENROAD) tests/cases/clock_late_port_register.tcl
	set -o pipefail; ! CHECK_CORNER=slow CHECK_ODB=$(FLOW_DIR)/objects/late_port_register.odb CHECK_SDC=flow/bpa_func.sdc \
		$(OPENROAD) scripts/clock_check.tcl 2>&1 | tee $(FLOW_DIR)/logs/clock_check_test.log
	grep -qF "FAIL: port register $$(cat $(FLOW_DIR)/objects/late_port_register.odb.flop)/CLK" \
		$(FLOW_DIR)/logs/clock_check_test.log

# Global routing stops the flow on any overflow, before detailed routing.
$(GRT_ODB): $(CTS_ODB) $(STAMP_grt)
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-5_1_grt

grt: $(GRT_ODB)

$(FILLED_ODB): $(GRT_ODB) $(STAMP_droute)
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-5_2_route do-5_3_fillcell

# Repair on the extracted wires of the routed design, before the finish stage
# reads it as the routed database, in rounds. The first round routed the
# whole design again in detail (flow/route_eco_drt.tcl says why), which moved
# slack by up to 42 ps on a few paths; the second starts from its routed
# database with wider margins and routes only the nets that changed and
# their neighbours' nets. The
# tool's run target keeps no exit status, so the file that a script writes
# last is the sign of success.
# $(1) database to start from, $(2) stem of the round, $(3) setup, hold,
# slew (percent) and SRAM hold margins and the sites kept free beside each
# changed cell.
ECO_ROUND_ENV = ECO_INPUT=$(1) ECO_STEM=$(2) ECO_SETUP_MARGIN=$(word 1,$(3)) ECO_HOLD_MARGIN=$(word 2,$(3)) \
	ECO_SLEW_MARGIN=$(word 3,$(3)) ECO_SRAM_HOLD_MARGIN=$(word 4,$(3)) ECO_PAD_SITES=$(word 5,$(3))
ECO_REPAIR = rm -f $(FLOW_RESULTS)/$(2)_grt.odb $(FLOW_RESULTS)/$(2)_before.spef && \
	$(ORFS) ECO_INPUT=$(1) ECO_STEM=$(2) RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=$(2)_extract run && \
	test -f $(FLOW_RESULTS)/$(2)_before.spef && \
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(call ECO_ROUND_ENV,$(1),$(2),$(3)) \
		RUN_SCRIPT=$(abspath flow/route_eco.tcl) RUN_LOG_NAME_STEM=$(2) run && \
	test -f $(FLOW_RESULTS)/$(2)_grt.odb
# The detailed route of a round. When an incremental route stops with
# DRT-1231, scripts/drt_access_pins.py appends the instances of the pins that
# the log names to $(1)_reroute.txt and the route is tried again from the
# same global-route database, with those instances' nets routed from scratch
# too (flow/route_eco_drt.tcl), up to ECO_ROUTE_TRIES tries. It stops at once
# on any other failure, or on DRT-1231 again on instances already listed.
# $(1) stem, $(2) 1 to route every net again, $(3) the round's start database.
ECO_ROUTE_TRIES = 4
ECO_ROUTE = rm -f $(FLOW_RESULTS)/$(1).odb $(FLOW_RESULTS)/$(1)_reroute.txt $(FLOW_DIR)/logs/$(1)_route_try*.log && \
	touch $(FLOW_RESULTS)/$(1)_reroute.txt && \
	for try in $$(seq $(ECO_ROUTE_TRIES)); do \
		$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' ECO_STEM=$(1) ECO_FULL_ROUTE=$(2) ECO_START=$(3) \
			ECO_REROUTE_FILE=$(abspath $(FLOW_RESULTS))/$(1)_reroute.txt \
			RUN_SCRIPT=$(abspath flow/route_eco_drt.tcl) RUN_LOG_NAME_STEM=$(1)_route run; \
		test -f $(FLOW_RESULTS)/$(1).odb && break; \
		cp $(FLOW_DIR)/logs/$(1)_route.log $(FLOW_DIR)/logs/$(1)_route_try$$try.log; \
		test $(2) = 0 || exit 1; \
		python3 scripts/drt_access_pins.py $(FLOW_DIR)/logs/$(1)_route.log $(FLOW_RESULTS)/$(1)_reroute.txt || exit 1; \
	done; \
	test -f $(FLOW_RESULTS)/$(1).odb
ECO1_MARGINS = 5 10 0 0 0
ECO2_MARGINS = 8 4 10 6 1
ECO3_MARGINS = 5 3
ECO2_GRT_ODB = $(FLOW_RESULTS)/5_5_eco_grt.odb
ECO2_ODB = $(FLOW_RESULTS)/5_5_eco.odb
ECO3_ODB = $(FLOW_RESULTS)/5_6_eco.odb
ECO_PORT_WINDOW = 22
ECO_PORT_GRT_ODB = $(FLOW_RESULTS)/5_5_port_grt.odb
ECO_PORT_ODB = $(FLOW_RESULTS)/5_5_port.odb

ECO_ROUTE_INPUTS = $(FLOW_COMMON) flow/route_eco_drt.tcl scripts/drt_access_pins.py
STAMP_eco1 := $(call STAMP,eco1,$(FLOW_DONT_USE) margins $(ECO1_MARGINS),$(FLOW_COMMON) flow/eco_extract.tcl flow/route_eco.tcl)
STAMP_eco1_route := $(call STAMP,eco1_route,$(FLOW_DONT_USE) full 1 tries $(ECO_ROUTE_TRIES),$(ECO_ROUTE_INPUTS))
STAMP_eco2 := $(call STAMP,eco2,$(FLOW_DONT_USE) margins $(ECO2_MARGINS),$(FLOW_COMMON) flow/eco_extract.tcl flow/route_eco.tcl)
STAMP_eco2_route := $(call STAMP,eco2_route,$(FLOW_DONT_USE) full 0 tries $(ECO_ROUTE_TRIES),$(ECO_ROUTE_INPUTS))
STAMP_eco_port := $(call STAMP,eco_port,window $(ECO_PORT_WINDOW),$(FLOW_COMMON) flow/eco_extract.tcl flow/eco_port_clock.tcl scripts/clock_arrivals.tcl)
STAMP_eco_port_route := $(call STAMP,eco_port_route,$(FLOW_DONT_USE) full 0 tries $(ECO_ROUTE_TRIES),$(ECO_ROUTE_INPUTS))
STAMP_eco3 := $(call STAMP,eco3,$(FLOW_DONT_USE) margins $(ECO3_MARGINS),$(FLOW_COMMON) flow/eco_extract.tcl flow/eco_vt_setup.tcl)

$(ECO_GRT_ODB): $(FILLED_ODB) $(STAMP_eco1)
	$(call ECO_REPAIR,5_3_fillcell.odb,5_4_eco,$(ECO1_MARGINS))

$(ECO_ODB): $(ECO_GRT_ODB) $(STAMP_eco1_route)
	$(call ECO_ROUTE,5_4_eco,1,5_3_fillcell.odb)

$(ECO2_GRT_ODB): $(ECO_ODB) $(STAMP_eco2)
	$(call ECO_REPAIR,5_4_eco.odb,5_5_eco,$(ECO2_MARGINS))

$(ECO2_ODB): $(ECO2_GRT_ODB) $(STAMP_eco2_route)
	$(call ECO_ROUTE,5_5_eco,0,5_4_eco.odb)

# The second round routes the routed database of the first with the nets of
# its changed cells and their neighbours' nets alone. With hold margins of 12
# and 15 ps it added 979 hold buffers and its detailed route stopped with
# DRT-1231 on the scan pins of two unchanged flops, with or without the free
# sites (route-3); with 4 and 6 ps it changes 71 cells (route-3, round 2b),
# and with those two flops' nets routed from scratch its route ends clean.
# Between the second and third rounds, each register on a port path that is
# more than ECO_PORT_WINDOW ps early at SS on the extracted wires gets delay
# stages ahead of its clock pin (flow/eco_port_clock.tcl), and the changed
# clock nets and their neighbours' nets are routed again. The window leaves
# 8 ps of the clock check's 30 ps for the new wires and the third round; in
# route-6 five registers lay beyond it (-24.6 to -31.6 ps) and the next at
# -21.3 ps.
$(ECO_PORT_GRT_ODB): $(ECO2_ODB) $(STAMP_eco_port)
	rm -f $(ECO_PORT_GRT_ODB) $(FLOW_RESULTS)/5_5_port_before.spef
	$(ORFS) ECO_INPUT=5_5_eco.odb ECO_STEM=5_5_port RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_5_port_extract run
	test -f $(FLOW_RESULTS)/5_5_port_before.spef
	$(ORFS) CORNERS=slow ECO_INPUT=5_5_eco.odb ECO_STEM=5_5_port ECO_PORT_WINDOW=$(ECO_PORT_WINDOW) \
		RUN_SCRIPT=$(abspath flow/eco_port_clock.tcl) RUN_LOG_NAME_STEM=5_5_port run
	test -f $(ECO_PORT_GRT_ODB)

$(ECO_PORT_ODB): $(ECO_PORT_GRT_ODB) $(STAMP_eco_port_route)
	$(call ECO_ROUTE,5_5_port,0,5_5_eco.odb)

# The third round swaps Vt alone on the port-register round's routed database, so
# it needs no routing: setup to ECO3_MARGINS' first figure at SS, with the
# worst hold at FF kept over its start database. doc/plan.rst (Closure ECO) derives
# each round's margins from the slack movement measured in route-3.
$(ECO3_ODB): $(ECO_PORT_ODB) $(STAMP_eco3)
	rm -f $(ECO3_ODB) $(FLOW_RESULTS)/5_6_eco_before.spef
	$(ORFS) ECO_INPUT=5_5_port.odb ECO_STEM=5_6_eco RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_6_eco_extract run
	test -f $(FLOW_RESULTS)/5_6_eco_before.spef
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' ECO_INPUT=5_5_port.odb ECO_STEM=5_6_eco \
		ECO_SETUP_MARGIN=$(word 1,$(ECO3_MARGINS)) ECO_HOLD_MARGIN=$(word 2,$(ECO3_MARGINS)) \
		RUN_SCRIPT=$(abspath flow/eco_vt_setup.tcl) RUN_LOG_NAME_STEM=5_6_eco run
	test -f $(ECO3_ODB)

eco: $(ECO3_ODB)

eco-round1: $(ECO_ODB)

$(ROUTED_ODB): $(ECO3_ODB)
	cp $(ECO3_ODB) $(ROUTED_ODB)
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc

route: $(ROUTED_ODB)

STAMP_final := $(call STAMP,final,$(FLOW_DONT_USE),$(FLOW_COMMON))
STAMP_views := $(call STAMP,views,$(VIEW_CORNERS),$(FLOW_COMMON) flow/views.tcl)
STAMP_vt := $(call STAMP,vt,$(FLOW_DONT_USE),$(FLOW_COMMON) flow/vt_recovery.tcl)

$(FINAL_GDS): $(ROUTED_ODB) $(STAMP_final)
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-finish do-gds

final: $(FINAL_GDS)
	CHECK_ODB="$(CTS_ODB) $(ROUTED_ODB) $(FLOW_RESULTS)/6_final.odb" $(OPENROAD) scripts/vt_mix.tcl

# HAND-OFF VIEWS
# One session for each corner, because with both corners loaded the fast
# timing model takes the slow clock-to-output delays.
# $(1) work folder. The copy of the GDS is written last and marks success.
WRITE_VIEWS = rm -f $(1)/results/bpa.gds; \
	for corner in $(VIEW_CORNERS); do \
		rm -f $(1)/results/bpa_$$corner.lib; \
		$(call ORFS_IN,$(1)) CORNERS=$$corner RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=7_views_$$corner run \
		&& test -f $(1)/results/bpa_$$corner.lib || exit 1; done; \
	cp $(1)/results/6_final.gds $(1)/results/bpa.gds

VIEWS_GDS = $(FLOW_RESULTS)/bpa.gds

$(VIEWS_GDS): $(FINAL_GDS) $(STAMP_views)
	$(call WRITE_VIEWS,$(FLOW_DIR))

views: $(VIEWS_GDS)

# Picture of the routed cells, before fill covers the empty rows.
route-picture: $(ROUTED_ODB)
	PICTURE_ODB=$(FLOW_RESULTS)/5_2_route.odb PICTURE_BOXES=$(FLOW_DIR)/routed_boxes.txt \
		$(OPENROAD) scripts/layout_dump.tcl
	python3 scripts/layout_picture.py $(FLOW_DIR)/routed_boxes.txt $(FLOW_DIR)/routed.png

# VT RECOVERY
# An ECO on the closed, routed database in a work folder of its own, with its
# own GDS and views. Its sign-off configuration is signoff/bpa_vt.toml.
VT_DIR = $(BUILD)/bpa-vt
VT_ODB = $(VT_DIR)/results/6_final.odb
VT_GDS = $(VT_DIR)/results/6_final.gds
VT_VIEWS_GDS = $(VT_DIR)/results/bpa.gds

.PHONY: vt-recovery vt-views vt-report

# It reads the parasitics of the closed design's views.
$(VT_ODB): $(VIEWS_GDS) $(STAMP_vt)
	rm -f $(VT_ODB)
	$(call ORFS_IN,$(VT_DIR)) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(abspath flow/vt_recovery.tcl) \
		VT_START_ODB=$(abspath $(FLOW_RESULTS))/6_final.odb VT_START_SDC=$(abspath $(FLOW_RESULTS))/6_final.sdc \
		VT_START_SPEF_SLOW=$(abspath $(FLOW_RESULTS))/bpa_slow.spef VT_START_SPEF_FAST=$(abspath $(FLOW_RESULTS))/bpa_fast.spef \
		RUN_LOG_NAME_STEM=vt_recovery run
	test -f $(VT_ODB)

$(VT_GDS): $(VT_ODB)
	$(call ORFS_IN,$(VT_DIR)) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-gds

vt-recovery: $(VT_GDS)

$(VT_VIEWS_GDS): $(VT_GDS) $(STAMP_views)
	$(call WRITE_VIEWS,$(VT_DIR))

vt-views: $(VT_VIEWS_GDS)
