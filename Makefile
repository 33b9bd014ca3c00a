# A/B line arbiter: build, checks and hand-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

ROOT := $(abspath .)
BUILD := build
# Threads of each sign-off run: the partition's runs beside the top's flow
# (8 threads), the top's beside the project's own checks
SIGNOFF_PART_THREADS ?= 4
SIGNOFF_TOP_THREADS ?= 8

export TMPDIR ?= /tmp

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make ci          what CI runs (bench, mutants, partition placement, early sign-off, floorplan checks)"
	@echo "make bench       the testbench on the RTL"
	@echo "make model       the Murphi protocol models (outside CI)"
	@echo "make signoff     every level from a clean checkout to GDS, then sign-off and the own checks"
