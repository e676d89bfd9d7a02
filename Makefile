# Replay engine build
#
# Every product goes under build/. The tool-specific rules live in tools/*.mk and the
# simulator-neutral ones in mk/*.mk.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD ?= build
THREADS ?= 8
SIGNOFF_CONFIG := signoff/replay_engine.toml

.PHONY: all help ci signoff clean
all: help

help:
	@echo "make ci        checks that CI runs (bench, mutants, flow to global placement, equivalence, early sign-off)"
	@echo "make sim       every bench run in the RTL simulator"
	@echo "make model     protocol models (outside CI)"
	@echo "make signoff   the whole flow from a clean checkout to GDS, then sign-off"

-include mk/*.mk
-include tools/*.mk

clean:
	rm -rf $(BUILD)/*
