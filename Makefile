SHELL := /bin/bash
THREADS ?= 8
export THREADS

.PHONY: all ci test kit-names kit-names-planted lock-check signoff-fast signoff-early

all: bench place

include tb/bench.mk
include flow/flow.mk
include protocol/model.mk

# kit names stay inside the wrappers and the constraints
kit-names:
	tclsh scripts/check_kit_names.tcl rtl tb model

# the scan must report a planted kit cell
kit-names-planted:
	! tclsh scripts/check_kit_names.tcl tests/cases/kit_name_planted.sv

signoff-fast:
	signoff run signoff/sfb_bridge.toml --only lock,design,bench

test ci: kit-names kit-names-planted signoff-fast ci-place signoff-early floorplan-check
