# OWN CHECKS OF THE FINISHED DESIGN
CHECK_DIR ?= $(BUILD)/checks
CHECKED_ODB ?= $(ROUTED_ODB)

.PHONY: drc-seeds drc-coverage drc-coverage-test stage-stamp-test drt-access-pins-test xprop xprop-test utilization-check utilization-check-test vt-mix-final vt-mix-test \
	vt-report vt-recovery-test clock-check-final signoff signoff-run signoff-run-vt

# FOUR-STATE SIMULATION
# Icarus cannot read the RTL's packed structure patterns, so the testbench runs
# on the RTL as yosys writes it out, flattened and without assertions. Initial
# values are dropped because no cell of the kit has one.
XPROP_DIR = $(CHECK_DIR)/xprop
XPROP_NETLIST = $(XPROP_DIR)/bpa_rtl.v
XPROP_BENCH = tests/xprop/bpa_xprop_tb.sv

XPROP_YOSYS = read_slang --compat=vcs --ignore-assertions --top bpa $(BENCH_RTL) $(BENCH_MODELS); \
	setattr -unset init; hierarchy -top bpa; proc; flatten; bwmuxmap; opt_clean

$(XPROP_NETLIST): design.json $(BENCH_RTL) $(BENCH_MODELS)
	mkdir -p $(XPROP_DIR)
	yosys -q -l $(XPROP_DIR)/yosys.log -p '$(XPROP_YOSYS); write_verilog -noattr $@'

xprop: $(XPROP_NETLIST)
	iverilog -g2012 -s bpa_xprop_tb -o $(XPROP_DIR)/xprop.vvp $(XPROP_NETLIST) $(XPROP_BENCH)
	set -o pipefail; vvp -n $(XPROP_DIR)/xprop.vvp | tee $(XPROP_DIR)/xprop.log
	grep -q '^xprop: PASS' $(XPROP_DIR)/xprop.log

# With rst_n never asserted, rpt_tvalid must be unknown from the first checked
# cycle, while both resets are still counting.
xprop-test: $(XPROP_NETLIST)
	iverilog -g2012 -s xprop_no_core_reset -o $(XPROP_DIR)/no_core_reset.vvp \
		$(XPROP_NETLIST) $(XPROP_BENCH) tests/cases/xprop_no_core_reset.sv
	set -o pipefail; ! vvp -n $(XPROP_DIR)/no_core_reset.vvp | tee $(XPROP_DIR)/no_core_reset.log
	grep -q '^xprop: FAIL rpt_tvalid unknown on [0-9]* cycles, first at [0-9.]* ns (reset)$$' \
		$(XPROP_DIR)/no_core_reset.log

# UTILIZATION AGAINST THE OUTLINE
utilization-check:
	CHECK_ODB=$(CHECKED_ODB) $(OPENROAD) scripts/utilization_check.tcl

# A copy with the die cut back on the east side must fail on the die alone.
utilization-check-test:
	mkdir -p $(CHECK_DIR)
	CHECK_ODB=$(CHECKED_ODB) CASE_ODB=$(CHECK_DIR)/utilization_shrunk_die.odb \
		$(OPENROAD) tests/cases/utilization_shrunk_die.tcl
	set -o pipefail; ! CHECK_ODB=$(CHECK_DIR)/utilization_shrunk_die.odb \
		$(OPENROAD) scripts/utilization_check.tcl 2>&1 | tee $(CHECK_DIR)/utilization_shrunk_die.log
	grep -q '^FAIL: die 302.400 x 152.280 um, plan 304.560 x 152.280 um$$' $(CHECK_DIR)/utilization_shrunk_die.log
	grep -q '^Utilization check: FAIL (1)$$' $(CHECK_DIR)/utilization_shrunk_die.log

# VT MIX
vt-mix-final:
	CHECK_ODB="$(CTS_ODB) $(ROUTED_ODB) $(FLOW_RESULTS)/6_final.odb" $(OPENROAD) scripts/vt_mix.tcl

# A copy with four in ten cells swapped to SLVT must fail the Vt mix.
vt-mix-test:
	mkdir -p $(CHECK_DIR)
	CHECK_ODB=$(CHECKED_ODB) CASE_ODB=$(CHECK_DIR)/vt_mix_slvt_swap.odb \
		$(OPENROAD) tests/cases/vt_mix_slvt_swap.tcl
	set -o pipefail; ! CHECK_ODB=$(CHECK_DIR)/vt_mix_slvt_swap.odb \
		$(OPENROAD) scripts/vt_mix.tcl 2>&1 | tee $(CHECK_DIR)/vt_mix_slvt_swap.log
	grep -q '^vt_mix_slvt_swap .* FAIL: SLVT above 35.0%$$' $(CHECK_DIR)/vt_mix_slvt_swap.log
	grep -q '^Vt mix: FAIL$$' $(CHECK_DIR)/vt_mix_slvt_swap.log

# VT MIX AND LEAKAGE OF THE RECOVERY
# The closed design and the recovered one, with the RVT floor on the second,
# and the leakage of each at the typical corner.
VT_REPORT = $(VT_DIR)/reports/vt_report.txt

vt-report: $(VT_VIEWS_GDS)
	mkdir -p $(VT_DIR)/reports
	set -o pipefail; CHECK_ODB="$(FLOW_RESULTS)/6_final.odb $(VT_ODB)" CHECK_RECOVERED_ODB=$(VT_ODB) \
		$(OPENROAD) scripts/vt_mix.tcl 2>&1 | tee $(VT_REPORT)
	set -o pipefail; for database in $(FLOW_RESULTS)/6_final.odb $(VT_ODB); do \
		CHECK_ODB=$$database CHECK_SDC=flow/bpa_func.sdc $(OPENROAD) scripts/vt_leakage.tcl 2>&1 \
		| grep '^Leakage' | tee -a $(VT_REPORT) || exit 1; done
	grep -c '^Leakage at TT: ' $(VT_REPORT) | grep -qx 2
	echo "Slack after the recovery, extracted, one corner a session (flow/views.tcl):" | tee -a $(VT_REPORT)
	sed -n 2p $(VT_DIR)/reports/bpa_final_slow_corners.rpt | tee -a $(VT_REPORT)
	for corner in slow fast; do \
		grep -E "^  $$corner +-?[0-9]" $(VT_DIR)/reports/bpa_final_$${corner}_corners.rpt | tee -a $(VT_REPORT) || exit 1; done

# A recovered copy with most RVT cells swapped back to LVT must fail the floor.
vt-recovery-test: $(VT_ODB)
	mkdir -p $(CHECK_DIR)
	CHECK_ODB=$(VT_ODB) CASE_ODB=$(CHECK_DIR)/vt_mix_lvt_swap.odb \
		$(OPENROAD) tests/cases/vt_mix_lvt_swap.tcl
	set -o pipefail; ! CHECK_ODB=$(CHECK_DIR)/vt_mix_lvt_swap.odb CHECK_RECOVERED_ODB=$(CHECK_DIR)/vt_mix_lvt_swap.odb \
		$(OPENROAD) scripts/vt_mix.tcl 2>&1 | tee $(CHECK_DIR)/vt_mix_lvt_swap.log
	grep -q '^vt_mix_lvt_swap recovered .* FAIL: RVT below 30.0% after recovery$$' $(CHECK_DIR)/vt_mix_lvt_swap.log
	grep -q '^Vt mix: FAIL$$' $(CHECK_DIR)/vt_mix_lvt_swap.log

# CLOCK TREE OF THE FINISHED LAYOUT
# With the SPEF that the hand-off views extract.
clock-check-final:
	$(call CLOCK_CHECK,$(FLOW_RESULTS)/6_final.odb,$(FLOW_RESULTS)/bpa,final)

# SIGN-OFF
# Every step of the flow, both sign-off runs and every own check. The flow's
# stages are rebuilt where their inputs changed (flow/flow.mk), so from an
# empty build folder this is the whole rebuild. A stage result that is
# missing when a later step starts is passed to make with -o, so the stage
# that failed to build it is not tried again. Every step runs whatever failed
# before it, and the target fails at the end if any step failed or left no
# result line. After the hand-off views the closed design's checks and the
# Vt recovery run side by side; they share no result.
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_LOGS = $(CHECK_DIR)/signoff_steps
SIGNOFF_JOBS = 6
SIGNOFF_RECORD ?=
SIGNOFF_STEPS_FLOW = place cts grt route final views
SIGNOFF_STEPS_CLOSED = route-picture signoff-run scan-sim scan-sim-test clock-check-final clock-check-test \
	xprop xprop-test utilization-check utilization-check-test vt-mix-final vt-mix-test handoff-check-closed
SIGNOFF_STEPS_VT = vt-recovery vt-views signoff-run-vt vt-report vt-recovery-test handoff-check handoff-check-test
SIGNOFF_STEPS = $(SIGNOFF_STEPS_FLOW) $(SIGNOFF_STEPS_CLOSED) $(SIGNOFF_STEPS_VT)

FLOW_BUILT = $(PLACE_ODB) $(CTS_ODB) $(GRT_ODB) $(ROUTED_ODB) $(FINAL_GDS) $(VIEWS_GDS) $(VT_ODB) $(VT_GDS) $(VT_VIEWS_GDS)
SIGNOFF_BUILDS_place = $(PLACE_ODB)
SIGNOFF_BUILDS_cts = $(CTS_ODB)
SIGNOFF_BUILDS_grt = $(GRT_ODB)
SIGNOFF_BUILDS_route = $(ROUTED_ODB)
SIGNOFF_BUILDS_final = $(FINAL_GDS)
SIGNOFF_BUILDS_views = $(VIEWS_GDS)
SIGNOFF_BUILDS_vt-recovery = $(VT_ODB) $(VT_GDS)
SIGNOFF_BUILDS_vt-views = $(VT_VIEWS_GDS)
SIGNOFF_ARGS_scan-sim = SCAN_SIM_ODB=$(ROUTED_ODB) SCAN_SIM_CHAINS=$(FLOW_RESULTS)/scan_chains_cts.txt

SIGNOFF_STEP = echo "=== $(1)"; \
	held=""; \
	for file in $(filter-out $(SIGNOFF_BUILDS_$(1)),$(FLOW_BUILT)); do \
		[ -e $$file ] || held="$$held -o $$file"; \
	done; \
	if $(MAKE) --no-print-directory $$held $(1) $(SIGNOFF_ARGS_$(1)) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
	then result=PASS; else result=FAIL; fi; \
	printf '%-24s %s  %s  %s\n' $(1) $$result "$$(date -u +%FT%TZ)" $(SIGNOFF_LOGS)/$(1).log >> $(SIGNOFF_LOGS)/summary.txt;

signoff-run:
	mkdir -p $(CHECK_DIR)
	set -o pipefail; signoff run signoff/bpa.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) 2>&1 \
		| tee $(CHECK_DIR)/signoff.log
	tail -n 1 $(CHECK_DIR)/signoff.log | grep -q '^SIGNOFF PASS'

signoff-run-vt:
	mkdir -p $(CHECK_DIR)
	set -o pipefail; signoff run signoff/bpa_vt.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff-vt -j $(SIGNOFF_JOBS) 2>&1 \
		| tee $(CHECK_DIR)/signoff_vt.log
	tail -n 1 $(CHECK_DIR)/signoff_vt.log | grep -q '^SIGNOFF PASS'

signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	@echo "make signoff: $(FLOW_CORES) threads a stage, started $$(date -u +%FT%TZ)" | tee $(SIGNOFF_LOGS)/summary.txt
	@set -o pipefail; $(foreach step,$(SIGNOFF_STEPS_FLOW),$(call SIGNOFF_STEP,$(step)))
	@( $(foreach step,$(SIGNOFF_STEPS_CLOSED),$(call SIGNOFF_STEP,$(step))) ) & \
	( $(foreach step,$(SIGNOFF_STEPS_VT),$(call SIGNOFF_STEP,$(step))) ) & \
	wait
	@echo; cat $(SIGNOFF_LOGS)/summary.txt; \
	passed=$$(grep -c ' PASS ' $(SIGNOFF_LOGS)/summary.txt); \
	if [ "$$passed" -ne $(words $(SIGNOFF_STEPS)) ]; then \
		echo "make signoff: FAIL, $$passed of $(words $(SIGNOFF_STEPS)) steps passed"; exit 1; \
	fi; \
	echo "make signoff: PASS, all $(words $(SIGNOFF_STEPS)) steps"

# DRT-1231 RETRY LIST
# A stop on DRT-1231 adds the pin's instance once; the same stop again, or a
# stop for another reason, must fail.
drt-access-pins-test:
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/drt_reroute.txt
	python3 scripts/drt_access_pins.py tests/cases/drt_1231_stop.log $(CHECK_DIR)/drt_reroute.txt
	grep -qxF 'ingest.tracker.g_table\[92\].count\[5\]$$_DFF_P_' $(CHECK_DIR)/drt_reroute.txt
	! python3 scripts/drt_access_pins.py tests/cases/drt_1231_stop.log $(CHECK_DIR)/drt_reroute.txt
	! python3 scripts/drt_access_pins.py tests/cases/drt_other_stop.log $(CHECK_DIR)/drt_reroute.txt
	test $$(wc -l < $(CHECK_DIR)/drt_reroute.txt) -eq 1

# STAGE STAMPS
stage-stamp-test:
	tests/cases/stage_stamp_test.sh $(CHECK_DIR)/stage_stamp

# DRC COVERAGE
# sign-off's drc checks a sample of the die's windows. Further draws of the
# released GDS of both designs, each in its own folder, and the share of
# windows that the draws checked together, the sign-off runs' own included.
# A seed draws the same windows in both designs, and the two share every
# layer above the cells, so the closed design's later draws take other
# seeds than the delivered design's.
DRC_SEEDS_bpa_vt = 1 2 3 4 5 6 7 8 13 14 15 16 17 18 19 20
DRC_SEEDS_bpa = 1 2 3 4 9 10 11 12
DRC_SEED_DIR = $(BUILD)/drc-seeds
DRC_SEED_JOBS = 2
DRC_SEED_LOGS = $(foreach design,bpa bpa_vt,$(foreach seed,$(DRC_SEEDS_$(design)),$(DRC_SEED_DIR)/$(design)-$(seed).log))
DRC_FOLDERS_bpa = $(SIGNOFF_OUT)/drc $(foreach seed,$(DRC_SEEDS_bpa),$(DRC_SEED_DIR)/bpa-$(seed)/drc)
DRC_FOLDERS_bpa_vt = $(BUILD)/signoff-vt/drc $(foreach seed,$(DRC_SEEDS_bpa_vt),$(DRC_SEED_DIR)/bpa_vt-$(seed)/drc)
DRC_COVERAGE = $(or $(PYTHON_EXE),python3) scripts/drc_coverage.py --width 304.56 --height 152.28
SRAM_LEF = --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

# Run with make -j to draw side by side.
drc-seeds: $(DRC_SEED_LOGS)
	tail -n 1 $^
	! grep -L '^SIGNOFF PARTIAL' $^ | grep .
	! grep -l '^FAIL' $^ | grep .

$(DRC_SEED_DIR)/%.log:
	mkdir -p $(DRC_SEED_DIR)
	design=$$(echo $* | sed 's/-[0-9]*$$//'); seed=$$(echo $* | sed 's/.*-//'); \
	signoff run signoff/$$design.toml --only drc --seed $$seed --out $(DRC_SEED_DIR)/$* -j $(DRC_SEED_JOBS) > $@.part 2>&1
	mv $@.part $@

drc-coverage:
	mkdir -p $(CHECK_DIR)
	set -eo pipefail; { \
		echo "bpa"; $(DRC_COVERAGE) --def $(FLOW_RESULTS)/6_final.def $(SRAM_LEF) $(DRC_FOLDERS_bpa); \
		echo "bpa_vt"; $(DRC_COVERAGE) --def $(VT_DIR)/results/6_final.def $(SRAM_LEF) $(DRC_FOLDERS_bpa_vt); \
		echo "both, on the layers they share"; $(DRC_COVERAGE) $(DRC_FOLDERS_bpa_vt) $(DRC_FOLDERS_bpa) | tail -n 1; \
	} | tee $(CHECK_DIR)/drc_coverage.txt

# A window file that covers the whole die lies on no window.
drc-coverage-test:
	rm -rf $(CHECK_DIR)/drc_coverage_case && mkdir -p $(CHECK_DIR)/drc_coverage_case
	cp $(VT_VIEWS_GDS) $(CHECK_DIR)/drc_coverage_case/window0.gds
	! $(DRC_COVERAGE) $(CHECK_DIR)/drc_coverage_case \
		> $(CHECK_DIR)/drc_coverage_case.txt 2>&1
	cat $(CHECK_DIR)/drc_coverage_case.txt
	grep -q '^DRC coverage: FAIL, .* lies on no window' $(CHECK_DIR)/drc_coverage_case.txt
