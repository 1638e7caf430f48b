# Catfish-SF build

SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD   ?= build
THREADS ?= 4

.PHONY: all lint model signoff clean

all: slice top

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-fatal -Irtl --top-module snoop_filter rtl/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(wildcard rtl/*.sv))

# protocol models, outside CI
model:
	$(MAKE) -C model

include flow/sf_slice.mk
include flow/snoop_filter.mk

clean:
	rm -rf $(BUILD)/*
