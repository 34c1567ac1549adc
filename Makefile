# Beam power assembler: top-level make targets
SHELL := /bin/bash
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
BUILD := build

include tb/bench.mk
include model/model.mk
include tests/coef/coef.mk
include flow/flow.mk
include flow/checks.mk
include flow/handoff.mk

.PHONY: help ci lint signoff-ci signoff-early

help:
	@echo "make bench        self-checking bench on the RTL (Verilator)"
	@echo "make coef-test    exhaustive check of the coefficient unit"
	@echo "make model        protocol models (rumur, outside CI)"
	@echo "make synth | floorplan | place    implementation flow stages"
	@echo "make signoff      rebuild of what changed, both sign-off runs and every own check"
	@echo "make ci           what CI runs on every landing"

# SIGN-OFF GROUPS RUN IN CI
signoff-ci:
	signoff run signoff/bpa.toml --only lock,design,bench,mutants,coverage -j 6

signoff-early: ci-place
	signoff run signoff/bpa.toml --early $(PLACED_ODB)

# The own checks read the placed database in CI.
ci: CHECKED_ODB = $(PLACED_ODB)
ci: coef-test signoff-ci ci-place signoff-early floorplan-check floorplan-check-test scan-sim \
	xprop xprop-test utilization-check utilization-check-test vt-mix-test drt-access-pins-test stage-stamp-test
