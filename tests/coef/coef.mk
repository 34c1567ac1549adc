COEF_BUILD ?= build/coef
COEF_SOURCES := rtl/bpa_pkg.sv rtl/bpa_clock_gate.sv tests/models/ICGx1_ASAP7_75t_R.sv rtl/bpa_coef.sv

.PHONY: coef-test
coef-test:
	mkdir -p $(COEF_BUILD)
	verilator --cc --exe --build -j 4 -O3 -CFLAGS -O2 -Wno-fatal --top-module bpa_coef \
	  --Mdir $(COEF_BUILD) -o coef_tb $(COEF_SOURCES) tests/coef/coef_tb.cpp
	$(COEF_BUILD)/coef_tb
