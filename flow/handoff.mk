# HAND-OFF SET
# The views of one database in one folder, with the SDC of each mode
# resolved by write_sdc at each corner. The delivered design is the
# Vt-recovered one. Views are built, never committed.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_FILES = bpa.gds bpa.lef bpa_slow.lib bpa_fast.lib bpa.v bpa_slow.spef bpa_fast.spef
HANDOFF_CHECK = $(or $(PYTHON_EXE),python3) scripts/handoff_check.py

# The platform's library lists, as the flow reads them.
FLOW_LIBS = $$($(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(HANDOFF_DIR))/platform print-$(1) | sed -n 's/^$(1): //p')

.PHONY: handoff handoff-closed handoff-check handoff-check-closed handoff-check-test integration-figures

# $(1) work folder, $(2) hand-off folder.
define HANDOFF_SET
	rm -rf $(2) $(2).files && mkdir -p $(2) $(HANDOFF_DIR)/logs
	cp $(addprefix $(1)/results/,$(HANDOFF_FILES)) $(2)/
	for corner in slow fast; do \
		if [ $$corner = slow ]; then libs="$(call FLOW_LIBS,SLOW_LIB_FILES)"; else libs="$(call FLOW_LIBS,FAST_LIB_FILES)"; fi; \
		test -n "$$libs" || exit 1; \
		for mode in func shift; do \
			HANDOFF_LIBS="$$libs" HANDOFF_NETLIST=$(2)/bpa.v HANDOFF_SPEF=$(2)/bpa_$$corner.spef \
			HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SDC=flow/bpa_$$mode.sdc HANDOFF_OUT=$(2)/bpa_$${mode}_$$corner.sdc \
			sta -no_init -no_splash -exit flow/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/$(notdir $(2))_$${mode}_$$corner.log 2>&1 \
			&& test -s $(2)/bpa_$${mode}_$$corner.sdc || exit 1; \
			! grep -q '^Error' $(HANDOFF_DIR)/logs/$(notdir $(2))_$${mode}_$$corner.log || exit 1; \
		done; \
	done
	cd $(2) && ls -l --time-style=+ | awk 'NR > 1 {printf "%-16s %12d\n", $$NF, $$5}' > ../$(notdir $(2)).files
	cat $(2).files
endef

handoff: $(VT_VIEWS_GDS)
	$(call HANDOFF_SET,$(VT_DIR),$(HANDOFF_DIR)/bpa_vt)

handoff-closed: $(VIEWS_GDS)
	$(call HANDOFF_SET,$(FLOW_DIR),$(HANDOFF_DIR)/bpa)

# $(1) hand-off folder, $(2) work folder of the check.
HANDOFF_READ_BACK = $(HANDOFF_CHECK) $(1) --work $(2) \
	--slow-libs "$(call FLOW_LIBS,SLOW_LIB_FILES)" --fast-libs "$(call FLOW_LIBS,FAST_LIB_FILES)"

handoff-check: handoff
	mkdir -p $(HANDOFF_DIR)/check
	set -o pipefail; $(call HANDOFF_READ_BACK,$(HANDOFF_DIR)/bpa_vt,$(HANDOFF_DIR)/check/bpa_vt) \
		| tee $(HANDOFF_DIR)/check/bpa_vt.txt

handoff-check-closed: handoff-closed
	mkdir -p $(HANDOFF_DIR)/check
	set -o pipefail; $(call HANDOFF_READ_BACK,$(HANDOFF_DIR)/bpa,$(HANDOFF_DIR)/check/bpa) \
		| tee $(HANDOFF_DIR)/check/bpa.txt

# A fast view written with the slow corner loaded as well, a LEF with one pin
# moved to the wrong layer and an SDC that names a missing register must each
# fail.
HANDOFF_BAD = $(HANDOFF_DIR)/bad
handoff-check-test: handoff
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/work
	$(call ORFS_IN,$(HANDOFF_BAD)/work) CORNERS='slow fast' RUN_SCRIPT=$(abspath tests/cases/handoff_two_corner_view.tcl) \
		HANDOFF_ODB=$(abspath $(VT_DIR))/results/6_final.odb HANDOFF_SET=$(abspath $(HANDOFF_DIR))/bpa_vt \
		HANDOFF_BAD_LIB=$(abspath $(HANDOFF_BAD))/bpa_fast.lib RUN_LOG_NAME_STEM=two_corner_view run
	cp -r $(HANDOFF_DIR)/bpa_vt $(HANDOFF_BAD)/fast_view
	cp $(HANDOFF_BAD)/bpa_fast.lib $(HANDOFF_BAD)/fast_view/bpa_fast.lib
	if $(call HANDOFF_READ_BACK,$(HANDOFF_BAD)/fast_view,$(HANDOFF_BAD)/check_fast_view) > $(HANDOFF_BAD)/fast_view.txt 2>&1; then \
		cat $(HANDOFF_BAD)/fast_view.txt; echo "two-corner fast view passed the check"; exit 1; fi
	tail -12 $(HANDOFF_BAD)/fast_view.txt
	grep -q '^Hand-off check: FAIL, .* port timing differences at fast' $(HANDOFF_BAD)/fast_view.txt
	cp -r $(HANDOFF_DIR)/bpa_vt $(HANDOFF_BAD)/pin_layer
	python3 tests/cases/handoff_move_pin.py $(HANDOFF_BAD)/pin_layer/bpa.lef 'est_tdata[5]' M5
	if $(call HANDOFF_READ_BACK,$(HANDOFF_BAD)/pin_layer,$(HANDOFF_BAD)/check_pin_layer) > $(HANDOFF_BAD)/pin_layer.txt 2>&1; then \
		cat $(HANDOFF_BAD)/pin_layer.txt; echo "LEF with a pin on the wrong layer passed the check"; exit 1; fi
	cat $(HANDOFF_BAD)/pin_layer.txt
	grep -q '^Hand-off check: FAIL, .* layout differences' $(HANDOFF_BAD)/pin_layer.txt
	cp -r $(HANDOFF_DIR)/bpa_vt $(HANDOFF_BAD)/sdc_pin
	sed -i '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {no_such_register\/CLK}]/' \
		$(HANDOFF_BAD)/sdc_pin/bpa_func_slow.sdc
	grep -q 'no_such_register' $(HANDOFF_BAD)/sdc_pin/bpa_func_slow.sdc
	if $(call HANDOFF_READ_BACK,$(HANDOFF_BAD)/sdc_pin,$(HANDOFF_BAD)/check_sdc_pin) > $(HANDOFF_BAD)/sdc_pin.txt 2>&1; then \
		cat $(HANDOFF_BAD)/sdc_pin.txt; echo "SDC naming a missing pin passed the check"; exit 1; fi
	tail -3 $(HANDOFF_BAD)/sdc_pin.txt
	grep -q '^Hand-off check: FAIL, bpa_func_slow.sdc did not read cleanly' $(HANDOFF_BAD)/sdc_pin.txt
	@echo "handoff-check-test: PASS, all three bad sets failed"

# FIGURES FOR THE PARENT
# The layout-dependent figures of doc/integration.rst, recomputed from a
# hand-off set. It reads the set as it is and builds nothing, so it must run
# after make handoff. Leave INTEGRATION_CLOCK_REPORTS empty where no
# clock-check-final reports exist.
INTEGRATION_SET ?= $(HANDOFF_DIR)/bpa_vt
INTEGRATION_CHAINS ?= $(FLOW_RESULTS)/scan_chains_cts.txt
INTEGRATION_CLOCK_REPORTS ?= $(FLOW_DIR)/reports/clock_final
integration-figures:
	mkdir -p $(HANDOFF_DIR)/check
	set -o pipefail; python3 scripts/integration_figures.py $(INTEGRATION_SET) --chains $(INTEGRATION_CHAINS) \
		--sdc flow/bpa_func.sdc --clock-reports "$(INTEGRATION_CLOCK_REPORTS)" --work $(HANDOFF_DIR)/check/integration_figures \
		--slow-libs "$(call FLOW_LIBS,SLOW_LIB_FILES)" --fast-libs "$(call FLOW_LIBS,FAST_LIB_FILES)" \
		| tee $(HANDOFF_DIR)/check/integration_figures.txt
