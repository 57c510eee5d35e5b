# Alabaster-FSR build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

.PHONY: all model bench bench-slice early ci signoff clean

all: bench

# Protocol models, outside CI
model:
	bash model/run.sh

# Testbench and design checks at both levels
bench:
	signoff run signoff/fsr_top.toml --only lock,design,bench --out build/signoff/fsr_top.bench
	signoff run signoff/fsr_slice.toml --only lock,design,bench --out build/signoff/fsr_slice.bench

clean:
	rm -rf build/*
