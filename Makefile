# Kermesite-IODC build
# The tool-specific rules live in tools/*.mk; this file holds the stages and the checks.

PYTHON ?= /usr/bin/python3
BUILD ?= build
SIGNOFF_CONFIG := signoff/iodc.toml

.PHONY: all help model sim synth floorplan place cts route eco final views signoff ci-signoff early \
        check-floorplan check-floorplan-bad eqcheck-place ci clean

all: place

help:
	@echo "targets: model sim synth floorplan place cts route eco final views signoff ci"

include tools/sim.mk
include tools/flow.mk
include tools/backend.mk
include model/model.mk

# sign-off groups that need only the sources
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

# constraints and taps on the placed layout
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

signoff:
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf $(BUILD)/*
