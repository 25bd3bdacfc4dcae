SHELL := /bin/bash
THREADS ?= 8
export THREADS

.PHONY: all ci test ci-checks ci-flow kit-names kit-names-planted release-checks signoff-fast signoff-early

all: bench place

include tb/bench.mk
include flow/flow.mk
include protocol/model.mk
include flow/sky130/sky130.mk
include scripts/xcheck.mk
include scripts/scan.mk
include scripts/clock_tree.mk
include flow/handoff.mk
include scripts/signoff.mk

# kit names stay inside the wrappers, the constraints and the kit-specific flow
kit-names:
	tclsh scripts/check_kit_names.tcl rtl tb model protocol tests/scan tests/xcheck \
	  doc/spec.rst doc/interface.rst doc/units.rst doc/design_review.rst

# the scan must report a planted kit cell (exit 1), not fail to run (exit 2)
kit-names-planted:
	tclsh scripts/check_kit_names.tcl tests/cases/kit_name_planted.sv; test $$? -eq 1

# both port checks of the release: the kit-name scan and the sky130 reference
release-checks: kit-names kit-names-planted sky130-synth sky130-bench

# sign-off groups that need only the sources: the lock, the bench, coverage and mutants
signoff-fast:
	signoff run signoff/sfb_bridge.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/fast

# constraints and taps of the placed design in both modes
signoff-early: $(FLOW_BUILD)/8_detail_place.odb
	signoff run signoff/sfb_bridge.toml --early $(FLOW_BUILD)/8_detail_place.odb --out build/signoff/early

ci-checks: kit-names kit-names-planted xcheck xcheck-planted signoff-fast

ci-flow: ci-place floorplan-check floorplan-check-planted signoff-early

test ci: ci-checks ci-flow
