# Sleet-SSBTX build, check and sign-off targets

BUILD ?= build
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp

include tools/synth.mk
include flow/flow.mk
include tests/tests.mk

SIGNOFF ?= signoff

.PHONY: signoff all test model-test grade grade-check function early early-part early-top \
        place-part place-top views-part picture handoff handoff-1.0

all: synth place-part

# Reference model and generated files
model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# Hand-off set of the current release, 1.1, in build/handoff/: the levels
# of release 1.0 first, which it builds if they are missing, then the ECO
# on the routed top (integration notes, hand-off set). make handoff-1.0
# builds release 1.0's set in build/handoff-1.0/.
handoff: handoff-1.0
	$(MAKE) -f eco/eco.mk eco-tree
	$(MAKE) -f eco/eco.mk eco-synth
	$(MAKE) -f eco/eco.mk eco-layout
	$(MAKE) -f eco/eco.mk eco-handoff

# The flow's stage hash takes in the variables given on make's command
# line, so release 1.0's set is written where the flow writes it and moved
# after; a HANDOFF= on the command line laid the top out again.
.PHONY: handoff-1.0 handoff-1.0-set
handoff-1.0:
	$(MAKE) synth
	$(MAKE) -f flow/flow.mk part-handoff
	$(MAKE) place-top
	$(MAKE) handoff-1.0-set

handoff-1.0-set:
	$(MAKE) -f flow/flow.mk handoff
	rm -rf $(BUILD)/handoff-1.0
	mv $(BUILD)/handoff $(BUILD)/handoff-1.0

# Long-life grade fragment
grade: constraints/ssbtx_grade.sdc

constraints/ssbtx_grade.sdc: scripts/grade.tcl signoff/ssbtx.limits.toml signoff/ssbtx_part.limits.toml designs/ssbtx.json designs/ssbtx_part.json
	tclsh scripts/grade.tcl -o $@

grade-check:
	tclsh scripts/grade.tcl -check

# Sign-off of the function: lock, design description, testbench, mutants
# and, since the RTL was frozen, coverage
function:
	$(SIGNOFF) run signoff/ssbtx.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function
	$(SIGNOFF) run signoff/ssbtx_part.toml --only lock,design,coverage --out $(BUILD)/signoff/function_part

# Release 1.1: lock, design description and testbench of the patched tree
.PHONY: function-eco
function-eco:
	$(MAKE) -f eco/eco.mk eco-tree
	$(SIGNOFF) run signoff/ssbtx_format.toml --only lock,design,bench --out $(BUILD)/signoff/function_eco

# Layout through placement
place-part: synth-part
	$(MAKE) -f flow/flow.mk part-place

views-part: place-part
	$(MAKE) -f flow/flow.mk part-abstract

# The top takes the partition's views as they are, from the routed partition
# once it exists, else from its placement
place-top: synth-top
	$(MAKE) -f flow/flow.mk top-place

picture:
	$(MAKE) -f flow/flow.mk part-picture top-picture

# SLVT share of the placed partition (CI) and of both routed levels (make
# signoff); the bad case must fail
.PHONY: vt-check vt-check-routed test-vt-check
vt-check:
	$(PYTHON) scripts/check_vt_mix.py $(BUILD)/flow/ssbtx_part/placed.def

vt-check-routed:
	$(PYTHON) scripts/check_vt_mix.py $(BUILD)/flow/ssbtx_part/final.def
	$(PYTHON) scripts/check_vt_mix.py $(BUILD)/flow/ssbtx/final.def

test-vt-check: vt-check
	! $(PYTHON) scripts/check_vt_mix.py tests/cases/vt_bad.v

# Static IR drop of both levels added, from their sign-off reports; a
# partition report at 0.5% with a top report at 1.6%, each within its own
# share or near it, must fail together
.PHONY: ir-check test-ir-check
ir-check:
	$(PYTHON) scripts/check_ir_total.py $(BUILD)/signoff/ssbtx_part/report.json $(BUILD)/signoff/ssbtx/report.json

test-ir-check: ir-check
	! $(PYTHON) scripts/check_ir_total.py tests/cases/ir_bad_part_report.json tests/cases/ir_bad_report.json

# Constraints and taps before routing
early: early-part early-top

early-part: place-part
	$(SIGNOFF) run signoff/ssbtx_part.toml --early $(BUILD)/flow/ssbtx_part/placed.def --out $(BUILD)/signoff/early_part

early-top: synth-top
	$(SIGNOFF) run signoff/ssbtx.toml --early $(BUILD)/synth/ssbtx/synth.v --out $(BUILD)/signoff/early_top

# The continuous-integration suite; every step runs, and the summary line
# counts them
test:
	scripts/run_steps.sh \
	  "model:$(MAKE) model-test" \
	  "grade:$(MAKE) grade-check" \
	  "function:$(MAKE) function" \
	  "synthesis:$(MAKE) synth" \
	  "equivalence of synthesis:$(MAKE) equiv-part equiv-top" \
	  "placement:$(MAKE) place-part" \
	  "placed design check:$(MAKE) -f flow/flow.mk test-check-place" \
	  "floorplan check:$(MAKE) -f flow/flow.mk test-check-floorplan" \
	  "Vt mix:$(MAKE) test-vt-check" \
	  "equivalence of placement:$(MAKE) equiv-part-placed PLACED_ssbtx_part=$(BUILD)/flow/ssbtx_part/placed.v" \
	  "scan simulation:$(MAKE) scan-sim-part scan-sim-test" \
	  "reset simulation:$(MAKE) reset-sim reset-sim-test" \
	  "early sign-off:$(MAKE) early" \
	  "release 1.1 model:$(MAKE) -f eco/eco.mk eco-tree eco-model-test" \
	  "release 1.1 function:$(MAKE) function-eco"

# Every level from the netlist to GDS, the sign-off command on each, and the
# project's own checks of the targets that it doesn't measure; then release
# 1.1, the ECO on the routed top of release 1.0, with its own sign-off and
# checks. It runs outside CI; every step runs, and its failures are the
# next work.
signoff:
	scripts/run_steps.sh \
	  "synthesis:$(MAKE) synth" \
	  "partition layout:$(MAKE) -f flow/flow.mk part-handoff" \
	  "partition sign-off:$(SIGNOFF) run signoff/ssbtx_part.toml --out $(BUILD)/signoff/ssbtx_part" \
	  "partition checks:$(MAKE) -f flow/flow.mk part-checks test-part-checks" \
	  "top placement:$(MAKE) place-top" \
	  "top layout:$(MAKE) -f flow/flow.mk top-final" \
	  "top sign-off:$(SIGNOFF) run signoff/ssbtx.toml --out $(BUILD)/signoff/ssbtx" \
	  "top checks:$(MAKE) -f flow/flow.mk top-checks test-top-checks check-floorplan-top" \
	  "hand-off set:$(MAKE) handoff-1.0-set" \
	  "Vt mix:$(MAKE) vt-check-routed test-vt-check" \
	  "IR drop of both levels:$(MAKE) test-ir-check" \
	  "scan simulation:$(MAKE) scan-sim scan-sim-test PART_PLACED=$(BUILD)/flow/ssbtx_part/final.v TOP_PLACED=$(BUILD)/flow/ssbtx/final.v" \
	  "reset simulation:$(MAKE) reset-sim reset-sim-test" \
	  "release 1.1 tree:$(MAKE) -f eco/eco.mk eco-tree" \
	  "release 1.1 model:$(MAKE) -f eco/eco.mk eco-model-test" \
	  "release 1.1 synthesis:$(MAKE) -f eco/eco.mk eco-synth" \
	  "release 1.1 ECO layout:$(MAKE) -f eco/eco.mk eco-layout" \
	  "release 1.1 sign-off:$(SIGNOFF) run signoff/ssbtx_format.toml --out $(BUILD)/signoff/ssbtx_format" \
	  "release 1.1 checks:$(MAKE) -f eco/eco.mk eco-checks" \
	  "release 1.1 IR drop of both levels:$(PYTHON) scripts/check_ir_total.py $(BUILD)/signoff/ssbtx_part/report.json $(BUILD)/signoff/ssbtx_format/report.json" \
	  "release 1.1 scan simulation:$(MAKE) scan-sim-top SCAN_DIR=$(BUILD)/eco/tests/scan PART_PLACED=$(BUILD)/flow/ssbtx_part/final.v TOP_PLACED=$(BUILD)/eco/flow/final.v" \
	  "release 1.1 reset simulation:$(MAKE) -C $(BUILD)/eco/tree reset-sim reset-sim-test" \
	  "release 1.1 DRC draws:$(MAKE) -f eco/eco.mk eco-drc-draws" \
	  "release 1.1 hand-off set:$(MAKE) -f eco/eco.mk eco-handoff"
