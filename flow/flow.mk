# IMPLEMENTATION FLOW
export FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= $(BUILD)/bpa
FLOW_CORES ?= 6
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

# STAGES
synth:
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth

# Repair before placement sees no wires, so it takes only the worst tenth of
# the failing endpoints. On all of them the step runs for most of an hour.
floorplan: synth
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' TNS_END_PERCENT=10 floorplan

place: floorplan
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' place
	$(VT_MIX)

# CI: THROUGH GLOBAL PLACEMENT
ci-place: floorplan
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' 3_3_place_gp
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

$(FLOW_RESULTS)/3_place.odb:
	$(MAKE) place

$(CTS_ODB): $(FLOW_RESULTS)/3_place.odb flow/bpa_func.sdc flow/cts_pre.tcl flow/cts_post.tcl flow/scan_reorder.tcl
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
$(GRT_ODB): $(CTS_ODB) flow/route_pre.tcl flow/route_post.tcl
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-5_1_grt

grt: $(GRT_ODB)

$(FILLED_ODB): $(GRT_ODB)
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
ECO_ROUTE = rm -f $(FLOW_RESULTS)/$(1).odb && \
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' ECO_STEM=$(1) ECO_FULL_ROUTE=$(2) ECO_START=$(3) $(4) \
		RUN_SCRIPT=$(abspath flow/route_eco_drt.tcl) RUN_LOG_NAME_STEM=$(1)_route run && \
	test -f $(FLOW_RESULTS)/$(1).odb
ECO1_MARGINS = 5 10 0 0 0
ECO2_MARGINS = 8 4 10 6 1
ECO2_GRT_ODB = $(FLOW_RESULTS)/5_5_eco_grt.odb
ECO2_ODB = $(FLOW_RESULTS)/5_5_eco.odb

$(ECO_GRT_ODB): $(FILLED_ODB) flow/eco_extract.tcl flow/route_eco.tcl
	$(call ECO_REPAIR,5_3_fillcell.odb,5_4_eco,$(ECO1_MARGINS))

$(ECO_ODB): $(ECO_GRT_ODB) flow/route_eco_drt.tcl
	$(call ECO_ROUTE,5_4_eco,1,5_3_fillcell.odb)

$(ECO2_GRT_ODB): $(ECO_ODB) flow/eco_extract.tcl flow/route_eco.tcl
	$(call ECO_REPAIR,5_4_eco.odb,5_5_eco,$(ECO2_MARGINS))

# Instances on whose pins the second round's detailed route stopped with
# DRT-1231: their nets are routed again too (flow/route_eco_drt.tcl). The
# dollar is doubled for this make and for the flow's.
ECO2_REROUTE_INSTS = ingest.tracker.g_table\\[92\\].count\\[5\\]$$$$_DFF_P_ \
	ingest.g_bank\\[5\\].bank.add_power\\[77\\]$$$$_DFF_P_

$(ECO2_ODB): $(ECO2_GRT_ODB) flow/route_eco_drt.tcl
	$(call ECO_ROUTE,5_5_eco,0,5_4_eco.odb,ECO_REROUTE_INSTS='$(ECO2_REROUTE_INSTS)')

# The second round routes the routed database of the first with the nets of
# its changed cells and their neighbours' nets alone. With hold margins of 12
# and 15 ps it added 979 hold buffers and its detailed route stopped with
# DRT-1231 on the scan pins of two unchanged flops, with or without the free
# sites (route-3); with 4 and 6 ps it changes 71 cells (route-3, round 2b).
# The third round swaps Vt alone on the second round's routed database, so
# it needs no routing: setup to ECO3_MARGINS' first figure at SS, with the
# worst hold at FF kept over the second.
ECO3_MARGINS = 5 2
ECO3_ODB = $(FLOW_RESULTS)/5_6_eco.odb

$(ECO3_ODB): $(ECO2_ODB) flow/eco_extract.tcl flow/eco_vt_setup.tcl
	rm -f $(ECO3_ODB) $(FLOW_RESULTS)/5_6_eco_before.spef
	$(ORFS) ECO_INPUT=5_5_eco.odb ECO_STEM=5_6_eco RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_6_eco_extract run
	test -f $(FLOW_RESULTS)/5_6_eco_before.spef
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' ECO_INPUT=5_5_eco.odb ECO_STEM=5_6_eco \
		ECO_SETUP_MARGIN=$(word 1,$(ECO3_MARGINS)) ECO_HOLD_MARGIN=$(word 2,$(ECO3_MARGINS)) \
		RUN_SCRIPT=$(abspath flow/eco_vt_setup.tcl) RUN_LOG_NAME_STEM=5_6_eco run
	test -f $(ECO3_ODB)

eco: $(ECO3_ODB)

eco-round1: $(ECO_ODB)

$(ROUTED_ODB): $(ECO3_ODB)
	cp $(ECO3_ODB) $(ROUTED_ODB)
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc

route: $(ROUTED_ODB)

$(FINAL_GDS): $(ROUTED_ODB)
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-finish do-gds

final: $(FINAL_GDS)
	CHECK_ODB="$(CTS_ODB) $(ROUTED_ODB) $(FLOW_RESULTS)/6_final.odb" $(OPENROAD) scripts/vt_mix.tcl

# HAND-OFF VIEWS
# One session for each corner, because with both corners loaded the fast
# timing model takes the slow clock-to-output delays.
# $(1) work folder.
WRITE_VIEWS = for corner in $(VIEW_CORNERS); do \
		rm -f $(1)/results/bpa_$$corner.lib; \
		$(call ORFS_IN,$(1)) CORNERS=$$corner RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=7_views_$$corner run \
		&& test -f $(1)/results/bpa_$$corner.lib || exit 1; done; \
	cp $(1)/results/6_final.gds $(1)/results/bpa.gds

views: $(FINAL_GDS)
	$(call WRITE_VIEWS,$(FLOW_DIR))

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

.PHONY: vt-recovery vt-views vt-report

# It reads the parasitics of the closed design's views, written after it.
VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(FLOW_RESULTS)/bpa_$(corner).spef)

$(VT_ODB): $(FINAL_GDS) flow/vt_recovery.tcl
	for spef in $(VIEW_SPEF); do test $$spef -nt $(FLOW_RESULTS)/6_final.odb || exit 1; done || $(MAKE) views
	rm -f $(VT_ODB)
	$(call ORFS_IN,$(VT_DIR)) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(abspath flow/vt_recovery.tcl) \
		VT_START_ODB=$(abspath $(FLOW_RESULTS))/6_final.odb VT_START_SDC=$(abspath $(FLOW_RESULTS))/6_final.sdc \
		VT_START_SPEF_SLOW=$(abspath $(FLOW_RESULTS))/bpa_slow.spef VT_START_SPEF_FAST=$(abspath $(FLOW_RESULTS))/bpa_fast.spef \
		RUN_LOG_NAME_STEM=vt_recovery run
	test -f $(VT_ODB)

$(VT_GDS): $(VT_ODB)
	$(call ORFS_IN,$(VT_DIR)) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-gds

vt-recovery: $(VT_GDS)

vt-views: $(VT_GDS)
	$(call WRITE_VIEWS,$(VT_DIR))
