# Header parser: RTL to hand-off views for the tile and the top
# The commands of the synthesis, place-and-route and equivalence tools are in
# the make includes under tools/.

SHELL := /bin/bash
PYTHON ?= python3
OPENROAD ?= openroad

.PHONY: all test model-test check-floorplan
all: synth

include tools/synth.mk
include tools/pnr.mk

# Reference model
model-test:
	$(PYTHON) -m pytest -q model

# Floorplan and scan targets of the placed levels
TILE_RESULTS := build/parse_stage/flow/results/asap7/parse_stage/base
TOP_RESULTS := build/parser/flow/results/asap7/parser/base

check-floorplan-tile:
	CHECK_ARGS="parse_stage $(TILE_RESULTS)/3_place.def flow/parse_stage/config.mk --chains" \
	  $(OPENROAD) -python -exit scripts/check_floorplan.py 2>&1 | grep -v '^\[INFO'

check-floorplan: check-floorplan-tile
