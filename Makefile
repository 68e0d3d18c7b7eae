# Shinyanga-SIC build

SHELL := /bin/bash
.DEFAULT_GOAL := help

ROOT := $(abspath .)
BUILD := build
export TMPDIR ?= /tmp

include mk/tile.mk
include mk/top.mk
-include mk/model.mk
include mk/reset.mk
include mk/check.mk
include mk/signoff.mk
include mk/views.mk
include mk/mesh.mk
-include mk/flat.mk
-include mk/scan.mk
include mk/power.mk

.PHONY: help test
help:
	@echo "make test        checks that run on every landing (CI)"
	@echo "make model       Murphi models of the state swap (outside CI)"
	@echo "make tile-place  tile flow through global placement"
	@echo "make top-place   top flow through global placement"
	@echo "make signoff     both levels to GDS, sign-off and the project's own checks"
	@echo "make mesh-drop   drop along the top's M8-M9 mesh against its IR share"
	@echo "make tile-power  each tile's power from its own activity on the workload (outside CI)"

test: check
