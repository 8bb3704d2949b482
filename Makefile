# Alphecca-TRC build

SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD ?= build
NUM_BANKS ?= 4

# recipes by area
include $(wildcard mk/*.mk)
include $(wildcard tools/*.mk)

.PHONY: all views signoff signoff-early ci

all: views

# The hand-off database is the ECO's once it exists, and make reads that
# choice when it starts, so the ECO runs in a make call of its own.
views:
	$(MAKE) synth
	$(MAKE) eco
	$(MAKE) def gds lef liberty netlist spef sdc pnr-picture

signoff: views
	signoff run signoff/trc.toml
	$(MAKE) checks

# The floorplan check reads the placed DEF, which the views leave out.
check-floorplan: place

signoff-early: place
	signoff run signoff/trc.toml --early $(BUILD)/flow/placed.def

ci:
	bash .ci/run
