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

views: gds def lef liberty spef netlist

signoff: views
	signoff run signoff/trc.toml

signoff-early: place
	signoff run signoff/trc.toml --early $(BUILD)/flow/placed.def

ci:
	bash .ci/run
