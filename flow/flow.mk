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

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_DIR)) \
	RESULTS_DIR=$(abspath $(FLOW_DIR))/results \
	LOG_DIR=$(abspath $(FLOW_DIR))/logs \
	REPORTS_DIR=$(abspath $(FLOW_DIR))/reports \
	OBJECTS_DIR=$(abspath $(FLOW_DIR))/objects \
	NUM_CORES=$(FLOW_CORES)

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

clean-flow:
	rm -rf $(FLOW_DIR)
