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

# Targets that need release 1.1's patched tree write it under a lock, so
# that two of them started side by side never write it at once. The copy
# is synchronized by content, so a second run leaves files in use alone.
ECO_TREE_UPDATE = mkdir -p $(BUILD)/eco && flock $(BUILD)/eco/tree.lock $(MAKE) -f eco/eco.mk eco-tree

# The DRC draws of the two ECOs take turns across the lanes of make
# signoff, because each starts two sign-off runs side by side. The other
# whole sign-off runs go on in both lanes at once: taking turns made
# release 1.4's run 317 min long, and two side by side finish sooner on
# this machine. A step's time includes any wait.
SIGNOFF_TURN = flock $(BUILD)/signoff.lock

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
	$(MAKE) -f flow/flow.mk level-handoff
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
	$(ECO_TREE_UPDATE)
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

# Power over the traffic window by group and kind, and the map of each
# level's drop, from its sign-off folder, routed netlist and DEF; in
# $(BUILD)/power/CONFIG.txt, CONFIG.csv, CONFIG-ir.txt and CONFIG-ir.png
POWER_REPORTS = $(BUILD)/power

# $(1) configuration, $(2) layout folder with final.v and final.def, $(3) partition views
define POWER_REPORT
mkdir -p $(POWER_REPORTS)
$(PYTHON) scripts/power_breakdown.py --signoff $(BUILD)/signoff/$(1) --netlist $(2)/final.v $(if $(3),--lef $(3)) \
  --csv $(POWER_REPORTS)/$(1).csv > $(POWER_REPORTS)/$(1).txt
$(PYTHON) scripts/ir_map.py --signoff $(BUILD)/signoff/$(1) --def $(2)/final.def $(if $(3),--lef $(3)) \
  --png $(POWER_REPORTS)/$(1)-ir.png > $(POWER_REPORTS)/$(1)-ir.txt
endef

.PHONY: power-report power-report-1100
power-report:
	$(call POWER_REPORT,ssbtx_part,$(BUILD)/flow/ssbtx_part)
	$(call POWER_REPORT,ssbtx,$(BUILD)/flow/ssbtx,$(BUILD)/flow/ssbtx_part/ssbtx_part.lef)
	$(call POWER_REPORT,ssbtx_format,$(BUILD)/eco/flow,$(BUILD)/flow/ssbtx_part/ssbtx_part.lef)

power-report-1100:
	$(call POWER_REPORT,ssbtx_part_1100,$(BUILD)/g1100/flow/ssbtx_part)
	$(call POWER_REPORT,ssbtx_1100,$(BUILD)/g1100/flow/ssbtx,$(BUILD)/g1100/flow/ssbtx_part/ssbtx_part.lef)
	$(call POWER_REPORT,ssbtx_1100_gap,$(BUILD)/gap/flow,$(BUILD)/g1100/flow/ssbtx_part/ssbtx_part.lef)

# Bad case of the power window: the partition's sign-off power check on a
# copy of the bench whose workload run no longer prints traffic_end_ns
# must fail, so a missing figure never leaves power over the whole run.
POWER_WINDOW_BAD = $(BUILD)/tests/power_window
.PHONY: test-power-window
test-power-window:
	rm -rf $(POWER_WINDOW_BAD)
	mkdir -p $(POWER_WINDOW_BAD)
	grep -v 'FIGURE traffic_end_ns' tb/ssbtx_tb.sv > $(POWER_WINDOW_BAD)/ssbtx_tb.sv
	! cmp -s tb/ssbtx_tb.sv $(POWER_WINDOW_BAD)/ssbtx_tb.sv
	sed 's|"tb/ssbtx_tb.sv"|"$(POWER_WINDOW_BAD)/ssbtx_tb.sv"|' designs/ssbtx_part.json > $(POWER_WINDOW_BAD)/ssbtx_part.json
	sed 's|^design = .*|design = "$(POWER_WINDOW_BAD)/ssbtx_part.json"|' signoff/ssbtx_part.toml > $(POWER_WINDOW_BAD)/ssbtx_part.toml
	! $(SIGNOFF) run $(POWER_WINDOW_BAD)/ssbtx_part.toml --only power --out $(BUILD)/signoff/power_window_bad \
	  > $(POWER_WINDOW_BAD)/signoff.log 2>&1
	cat $(POWER_WINDOW_BAD)/signoff.log
	grep -q '^SIGNOFF FAIL .*failed: power;' $(POWER_WINDOW_BAD)/signoff.log
	grep -q 'power.to_ns must be' $(POWER_WINDOW_BAD)/signoff.log

# Constraints and taps before routing
early: early-part early-top

early-part: place-part
	$(SIGNOFF) run signoff/ssbtx_part.toml --early $(BUILD)/flow/ssbtx_part/placed.def --out $(BUILD)/signoff/early_part

early-top: synth-top
	$(SIGNOFF) run signoff/ssbtx.toml --early $(BUILD)/synth/ssbtx/synth.v --out $(BUILD)/signoff/early_top

# 1100 MHz grade (release 1.2): release 1.1's function laid out again at
# both levels in $(BUILD)/g1100/. Its layouts run on 4 threads, beside
# release 1.0's on 8 in make signoff, and every target keeps that count
# because a layout repeats exactly only at the count it was recorded with.
FLOW_1100 = -f flow/flow.mk GRADE=1100 FLOW_CORES=4
LAYOUT_1100 = $(BUILD)/g1100/flow

.PHONY: function-1100 early-1100 early-part-1100 early-top-1100 place-part-1100 place-top-1100 \
        handoff-1100 vt-check-1100 ir-check-1100

# Lock, design description and testbench of both levels
function-1100:
	$(ECO_TREE_UPDATE)
	$(SIGNOFF) run signoff/ssbtx_part_1100.toml --only lock,design,bench --out $(BUILD)/signoff/function_part_1100
	$(SIGNOFF) run signoff/ssbtx_1100.toml --only lock,design,bench --out $(BUILD)/signoff/function_1100

# Constraints of both levels on their synthesized netlists
early-1100: early-part-1100 early-top-1100

early-part-1100: synth-part-1100
	$(SIGNOFF) run signoff/ssbtx_part_1100.toml --early $(G1100_SYNTH_DIR)/ssbtx_part/synth.v --out $(BUILD)/signoff/early_part_1100

early-top-1100: synth-top-1100
	$(SIGNOFF) run signoff/ssbtx_1100.toml --early $(G1100_SYNTH_DIR)/ssbtx/synth.v --out $(BUILD)/signoff/early_top_1100

# Layout through placement
place-part-1100: synth-part-1100
	$(MAKE) $(FLOW_1100) part-place

place-top-1100: synth-top-1100
	$(MAKE) $(FLOW_1100) top-place

# Hand-off set in $(BUILD)/g1100/handoff/, beside release 1.1's
handoff-1100:
	$(ECO_TREE_UPDATE)
	$(MAKE) synth-1100
	$(MAKE) $(FLOW_1100) part-handoff
	$(MAKE) place-top-1100
	$(MAKE) $(FLOW_1100) level-handoff

# SLVT share and static IR drop of both routed levels
vt-check-1100:
	$(PYTHON) scripts/check_vt_mix.py $(LAYOUT_1100)/ssbtx_part/final.def
	$(PYTHON) scripts/check_vt_mix.py $(LAYOUT_1100)/ssbtx/final.def

ir-check-1100:
	$(PYTHON) scripts/check_ir_total.py $(BUILD)/signoff/ssbtx_part_1100/report.json $(BUILD)/signoff/ssbtx_1100/report.json

# Release 1.3: STATUS.SYM_GAP as a metal-only ECO on the grade's base with
# spare banks (eco/sym_gap.mk). Lock, design description and testbench of
# its patched tree, and its constraints on the synthesized netlist.
GAP_TREE_UPDATE = $(MAKE) -f eco/sym_gap.mk gap-tree

.PHONY: function-gap early-gap
function-gap:
	$(GAP_TREE_UPDATE)
	$(SIGNOFF) run signoff/ssbtx_1100_gap.toml --only lock,design,bench --out $(BUILD)/signoff/function_gap

early-gap:
	$(GAP_TREE_UPDATE)
	$(MAKE) gap-synth
	$(SIGNOFF) run signoff/ssbtx_1100_gap.toml --early $(GAP_SYNTH_DIR)/ssbtx/synth.v --out $(BUILD)/signoff/early_gap

# The steps of test and signoff name make through a variable of their own,
# so that make -n prints their lists instead of running them.
STEP_MAKE = $(MAKE)

# The continuous-integration suite; every step runs, and the summary line
# counts them. Each lane keeps to cores of its own, 5 for the placement and
# 7 and 3 for the sign-off runs, which otherwise take every core they find.
# Release 1.0's synthesis writes the long-life grade fragment that every
# synthesis reads, so it runs before the lanes, as release 1.1's tree does.
test:
	scripts/run_lanes.sh \
	  --first \
	  "grade:$(STEP_MAKE) grade-check" \
	  "synthesis:$(STEP_MAKE) synth" \
	  "release 1.1 tree:$(STEP_MAKE) -f eco/eco.mk eco-tree" \
	  "release 1.3 tree:$(STEP_MAKE) -f eco/sym_gap.mk gap-tree" \
	  --lane placement --cores 5 \
	  "model:$(STEP_MAKE) model-test" \
	  "equivalence of synthesis:$(STEP_MAKE) equiv-part equiv-top" \
	  "placement:$(STEP_MAKE) place-part" \
	  "placed design check:$(STEP_MAKE) -f flow/flow.mk test-check-place" \
	  "floorplan check:$(STEP_MAKE) -f flow/flow.mk test-check-floorplan" \
	  "Vt mix:$(STEP_MAKE) test-vt-check" \
	  "equivalence of placement:$(STEP_MAKE) equiv-part-placed PLACED_ssbtx_part=$(BUILD)/flow/ssbtx_part/placed.v" \
	  "scan simulation:$(STEP_MAKE) scan-sim-part scan-sim-test" \
	  "reset simulation:$(STEP_MAKE) reset-sim reset-sim-test" \
	  "early sign-off:$(STEP_MAKE) early" \
	  "1100 synthesis:$(STEP_MAKE) synth-1100" \
	  "1100 early sign-off:$(STEP_MAKE) early-1100" \
	  "release 1.3 synthesis:$(STEP_MAKE) gap-synth equiv-gap" \
	  "release 1.3 early sign-off:$(STEP_MAKE) early-gap" \
	  --lane function --cores 7 \
	  "function:$(STEP_MAKE) function" \
	  "operating table bad case:$(STEP_MAKE) test-operating-table" \
	  "SLVERR read data bad case:$(STEP_MAKE) test-slverr-data" \
	  "SLVERR code bad case:$(STEP_MAKE) test-slverr-edge" \
	  "release 1.1 function:$(STEP_MAKE) function-eco" \
	  --lane 1100 --cores 3 \
	  "release 1.1 model:$(STEP_MAKE) -f eco/eco.mk eco-model-test" \
	  "function:$(STEP_MAKE) function-1100" \
	  "release 1.3 model:$(STEP_MAKE) -f eco/sym_gap.mk gap-model-test" \
	  "release 1.3 function:$(STEP_MAKE) function-gap"

# Every level from the netlist to GDS, the sign-off command on each, and the
# project's own checks of the targets that it doesn't measure: release 1.0,
# then release 1.1, the ECO on release 1.0's routed top, in one lane, and
# in the other release 1.3, the 1100 MHz grade's base with spare banks and
# then the metal-only ECO on its routed top. Release 1.2, the grade without
# spares, is built from its own release commit. It runs outside CI; every
# step runs, and its failures are the next work.
# The long-life grade fragment and the patched trees are written before the
# lanes start, because both lanes read them and two writers would clash.
signoff:
	scripts/run_lanes.sh \
	  --first \
	  "long-life grade fragment:$(STEP_MAKE) grade" \
	  "release 1.1 tree:$(STEP_MAKE) -f eco/eco.mk eco-tree" \
	  "release 1.3 tree:$(STEP_MAKE) -f eco/sym_gap.mk gap-tree" \
	  --lane release \
	  "synthesis:$(STEP_MAKE) synth" \
	  "partition layout:$(STEP_MAKE) -f flow/flow.mk part-handoff" \
	  "partition sign-off:$(SIGNOFF) run signoff/ssbtx_part.toml --out $(BUILD)/signoff/ssbtx_part" \
	  "partition checks:$(STEP_MAKE) -f flow/flow.mk part-checks test-part-checks" \
	  "power window bad case:$(STEP_MAKE) test-power-window" \
	  "top placement:$(STEP_MAKE) place-top" \
	  "top layout:$(STEP_MAKE) -f flow/flow.mk top-final" \
	  "top sign-off:$(SIGNOFF) run signoff/ssbtx.toml --out $(BUILD)/signoff/ssbtx" \
	  "top checks:$(STEP_MAKE) -f flow/flow.mk top-checks test-top-checks check-floorplan-top" \
	  "hand-off set:$(STEP_MAKE) handoff-1.0-set" \
	  "Vt mix:$(STEP_MAKE) vt-check-routed test-vt-check" \
	  "IR drop of both levels:$(STEP_MAKE) test-ir-check" \
	  "scan simulation:$(STEP_MAKE) scan-sim scan-sim-test PART_PLACED=$(BUILD)/flow/ssbtx_part/final.v TOP_PLACED=$(BUILD)/flow/ssbtx/final.v" \
	  "reset simulation:$(STEP_MAKE) reset-sim reset-sim-test" \
	  "release 1.1 model:$(STEP_MAKE) -f eco/eco.mk eco-model-test" \
	  "release 1.1 synthesis:$(STEP_MAKE) -f eco/eco.mk eco-synth" \
	  "release 1.1 ECO layout:$(STEP_MAKE) -f eco/eco.mk eco-layout" \
	  "release 1.1 sign-off:$(SIGNOFF) run signoff/ssbtx_format.toml --out $(BUILD)/signoff/ssbtx_format" \
	  "release 1.1 checks:$(STEP_MAKE) -f eco/eco.mk eco-checks" \
	  "release 1.1 IR drop of both levels:$(PYTHON) scripts/check_ir_total.py $(BUILD)/signoff/ssbtx_part/report.json $(BUILD)/signoff/ssbtx_format/report.json" \
	  "release 1.1 power breakdown and IR maps:$(STEP_MAKE) power-report" \
	  "release 1.1 scan simulation:$(STEP_MAKE) scan-sim-top SCAN_DIR=$(BUILD)/eco/tests/scan PART_PLACED=$(BUILD)/flow/ssbtx_part/final.v TOP_PLACED=$(BUILD)/eco/flow/final.v" \
	  "release 1.1 reset simulation:$(STEP_MAKE) -C $(BUILD)/eco/tree reset-sim reset-sim-test" \
	  "release 1.1 DRC draws:$(SIGNOFF_TURN) $(STEP_MAKE) -f eco/eco.mk eco-drc-draws" \
	  "release 1.1 hand-off set:$(STEP_MAKE) -f eco/eco.mk eco-handoff" \
	  --lane 1100 \
	  "synthesis:$(STEP_MAKE) synth-1100" \
	  "partition layout:$(STEP_MAKE) $(FLOW_1100) part-handoff" \
	  "partition sign-off:$(SIGNOFF) run signoff/ssbtx_part_1100.toml --out $(BUILD)/signoff/ssbtx_part_1100" \
	  "partition checks:$(STEP_MAKE) $(FLOW_1100) part-checks test-part-checks check-floorplan-part" \
	  "top placement:$(STEP_MAKE) place-top-1100" \
	  "top layout:$(STEP_MAKE) $(FLOW_1100) top-final" \
	  "top sign-off:$(SIGNOFF) run signoff/ssbtx_1100.toml --out $(BUILD)/signoff/ssbtx_1100" \
	  "top checks:$(STEP_MAKE) $(FLOW_1100) top-checks test-top-checks check-floorplan-top" \
	  "hand-off set:$(STEP_MAKE) $(FLOW_1100) level-handoff" \
	  "Vt mix:$(STEP_MAKE) vt-check-1100" \
	  "IR drop of both levels:$(STEP_MAKE) ir-check-1100" \
	  "scan simulation:$(STEP_MAKE) scan-sim-1100" \
	  "reset simulation:$(STEP_MAKE) reset-sim-1100" \
	  "equivalence of synthesis:$(STEP_MAKE) equiv-part-1100 equiv-top-1100" \
	  "release 1.3 model:$(STEP_MAKE) -f eco/sym_gap.mk gap-model-test" \
	  "release 1.3 synthesis:$(STEP_MAKE) gap-synth equiv-gap" \
	  "release 1.3 ECO layout:$(STEP_MAKE) -f eco/sym_gap.mk gap-layout test-gap-route test-gap-route-check" \
	  "release 1.3 sign-off:$(SIGNOFF) run signoff/ssbtx_1100_gap.toml --out $(BUILD)/signoff/ssbtx_1100_gap" \
	  "release 1.3 checks:$(STEP_MAKE) -f eco/sym_gap.mk gap-checks" \
	  "release 1.3 IR drop of both levels:$(STEP_MAKE) -f eco/sym_gap.mk gap-ir-check" \
	  "release 1.3 power breakdown and IR maps:$(STEP_MAKE) power-report-1100" \
	  "release 1.3 scan simulation:$(STEP_MAKE) -f eco/sym_gap.mk gap-scan-sim" \
	  "release 1.3 reset simulation:$(STEP_MAKE) -f eco/sym_gap.mk gap-reset-sim" \
	  "release 1.3 DRC draws:$(SIGNOFF_TURN) $(STEP_MAKE) -f eco/sym_gap.mk gap-drc-draws" \
	  "release 1.3 hand-off set:$(STEP_MAKE) -f eco/sym_gap.mk gap-handoff"
