# Metal-only routing of the SYM_GAP change on the 1100 MHz grade's routed base

ifndef CELL_LEFS
include flow/flow.mk
endif

GAP_BASE_FLOW ?= $(BUILD)/g1100/flow
GAP_ROUTE_WORK ?= $(BUILD)/eco_route
GAP_ROUTE_THREADS = 4

# The change adds wiring on M2 to M5 alone, with its vias V1 to V4. Wiring
# on M6 and above (the top's clock trunks and channel wires, the supply
# straps) must stay exactly as in the base.
GAP_ROUTE_LAYERS = M2-M5
GAP_HELD_FROM = M6

GAP_TOP_DEF = $(GAP_BASE_FLOW)/ssbtx/final.def
GAP_TOP_LEFS = $(CELL_LEFS) $(PLATFORM_LEF)/fakeram7_256x32.lef $(GAP_BASE_FLOW)/ssbtx_part/ssbtx_part.lef
GAP_PART_DEF = $(GAP_BASE_FLOW)/ssbtx_part/final.def
GAP_PART_LEFS = $(CELL_LEFS) $(PLATFORM_LEF)/fakeram7_64x28.lef

# Pin moves of the change, one 'connect INSTANCE PIN NET' a line
GAP_EDITS ?=

# Nets that lose a pin are cut back to the wiring that still serves their
# other pins. Where that wiring runs over the pin that left (the prepare
# step names such pins) and the router then finds no way into it, the net
# is listed here and routed anew, which only a net without wiring on M6
# and above may be.
GAP_REROUTE ?=

# $(1) folder, $(2) base DEF, $(3) LEFs, $(4) edits
# Old results are removed first, so that a step that stops leaves nothing
# for the report to pass on.
define GAP_ROUTE
mkdir -p $(1)
rm -f $(1)/edited.def $(1)/scratch.def $(1)/plan.json $(1)/routed.def $(1)/route_drc.rpt $(1)/eco.def \
  $(1)/eco.odb $(1)/load.log $(1)/report.txt
python3 scripts/eco_splice.py prepare --base $(2) --lef $(3) --edits $(4) \
  --held-from $(GAP_HELD_FROM) --route-layers $(GAP_ROUTE_LAYERS) $(if $(GAP_REROUTE),--reroute $(GAP_REROUTE)) \
  --edited $(1)/edited.def --scratch $(1)/scratch.def --plan $(1)/plan.json
ECO_THREADS=$(GAP_ROUTE_THREADS) ECO_LEFS="$(3)" ECO_WORK=$(1) ECO_SCRATCH_DEF=$(1)/scratch.def \
  ECO_BOTTOM_LAYER=$(firstword $(subst -, ,$(GAP_ROUTE_LAYERS))) ECO_TOP_LAYER=$(lastword $(subst -, ,$(GAP_ROUTE_LAYERS))) \
  ECO_DRC_REPORT=$(1)/route_drc.rpt ECO_ROUTED_DEF=$(1)/routed.def \
  $(PNR) flow/scripts/eco_route.tcl > $(1)/route.log 2>&1 || { tail -20 $(1)/route.log; exit 1; }
python3 scripts/eco_splice.py splice --plan $(1)/plan.json --lef $(3) \
  --edited $(1)/edited.def --routed $(1)/routed.def --output $(1)/eco.def
ECO_THREADS=$(GAP_ROUTE_THREADS) ECO_LEFS="$(3)" ECO_WORK=$(1) ECO_DEF=$(1)/eco.def ECO_ODB=$(1)/eco.odb \
  $(PNR) scripts/eco_load.tcl > $(1)/load.log 2>&1 || { tail -20 $(1)/load.log; exit 1; }
python3 scripts/check_eco_route.py --base $(2) --eco $(1)/eco.def --lef $(3) --plan $(1)/plan.json \
  --drc $(1)/route_drc.rpt --load-log $(1)/load.log --report $(1)/report.txt
endef

.PHONY: gap-route gap-route-part-test gap-route-top-test test-gap-route
gap-route gap-route-part-test gap-route-top-test test-gap-route: FLOW_CORES = $(GAP_ROUTE_THREADS)

gap-route:
	@test -n "$(GAP_EDITS)" || { echo "gap-route: GAP_EDITS names no edits file"; exit 1; }
	$(call GAP_ROUTE,$(GAP_ROUTE_WORK)/top,$(GAP_TOP_DEF),$(GAP_TOP_LEFS),$(GAP_EDITS))

# Trial edits on spare banks of both levels, which join nets with and
# without wiring on M6, cut tie nets and one load of a net on M6, and make
# new nets. The partition routes up to M6 only, and its M6 is held too.
gap-route-part-test:
	$(call GAP_ROUTE,$(GAP_ROUTE_WORK)/part,$(GAP_PART_DEF),$(GAP_PART_LEFS),tests/cases/eco_route_part.edits)

gap-route-top-test:
	$(call GAP_ROUTE,$(GAP_ROUTE_WORK)/top_test,$(GAP_TOP_DEF),$(GAP_TOP_LEFS),tests/cases/eco_route_top.edits)

# Bad case: the partition's trial result with its first straight M6 wire
# moved up by one M6 pitch, as a faulty splice would leave it. The report
# must fail on the held layers.
GAP_BAD = $(GAP_ROUTE_WORK)/part_bad_case
test-gap-route: gap-route-part-test
	mkdir -p $(GAP_BAD)
	awk '!moved && $$1 == "NEW" && $$2 == "M6" && $$3 == "(" && $$6 == ")" && $$7 == "(" && $$9 == "*" \
	  { $$5 += 64; moved = 1 } { print } END { if (!moved) exit 1 }' \
	  $(GAP_ROUTE_WORK)/part/eco.def > $(GAP_BAD)/eco.def
	! python3 scripts/check_eco_route.py --base $(GAP_PART_DEF) --eco $(GAP_BAD)/eco.def --lef $(GAP_PART_LEFS) \
	  --plan $(GAP_ROUTE_WORK)/part/plan.json --drc $(GAP_ROUTE_WORK)/part/route_drc.rpt \
	  --load-log $(GAP_ROUTE_WORK)/part/load.log --report $(GAP_BAD)/report.txt > $(GAP_BAD)/check.log
	grep '^FAIL wires and vias on' $(GAP_BAD)/report.txt
	grep -q '^ECO ROUTE FAIL' $(GAP_BAD)/report.txt
