# =============================================================================
# Makefile : Bosham-PCU build, flow and sign-off targets
# =============================================================================
SHELL   := /bin/bash
THREADS ?= 4
export THREADS

.PHONY: all test signoff-quick signoff-early signoff clean-build

all: test

-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include flow/top.mk

# -----------------------------------------------------------------------------
# Quick sign-off groups (every landing)
# -----------------------------------------------------------------------------
signoff-quick:
	signoff run signoff/pcu_lane.toml --only lock,design,bench
	signoff run signoff/bosham_pcu.toml --only lock,design,bench
