# Layout flow of the partition and the top, on OpenROAD-flow-scripts with our own hooks

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8
BUILD ?= build

include tools/flow.mk

# Run with no target, the file only says how it is used, so that no
# level's stages are cleared by accident.
.DEFAULT_GOAL := flow-help
.PHONY: flow-help
flow-help:
	@echo "make -f flow/flow.mk TARGET: part-place, part-handoff, top-place, top-final, level-handoff, part-checks, top-checks, ..."

# The platform lists its own cells to avoid and overwrites a list set in a
# design's configuration, so ours goes on the command line. It adds the
# negative-edge scan flops and the one plain flop that has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* ICG*

# Speed grade: empty for the 1.0 GHz layout of releases 1.0 and 1.1, or
# 1100 for the 1100 MHz grade, which has its own netlists, constraints,
# settings and build folder. Each level's configuration is its config.mk,
# and for the grade config_1100.mk, which reads config.mk first.
GRADE ?=
ifeq ($(GRADE),)
GRADE_BUILD = $(BUILD)
GRADE_SDC =
GRADE_CONFIG =
GRADE_MODEL = .
else
GRADE_BUILD = $(BUILD)/g$(GRADE)
GRADE_SDC = _$(GRADE)
GRADE_CONFIG = config_$(GRADE).mk
GRADE_MODEL = $(BUILD)/eco/tree
endif
FLOW_BUILD = $(GRADE_BUILD)/flow

# The placed partition's utilization window of the floorplan check. At
# 1100 MHz the repairs may add more area than at 1.0 GHz before the tree,
# so the grade's placement may reach 50%; the routed partition is held to
# its 48% floor by sign-off either way.
FLOORPLAN_part_OPTIONS = $(if $(GRADE),--utilization 44 50)

# Levels: part is the partition ssbtx_part, top the block ssbtx
part_DESIGN = ssbtx_part
top_DESIGN = ssbtx
PART_NETLIST ?= $(GRADE_BUILD)/synth/ssbtx_part/synth.v
TOP_NETLIST ?= $(GRADE_BUILD)/synth/ssbtx/synth.v
part_NETLIST = $(PART_NETLIST)
top_NETLIST = $(TOP_NETLIST)
part_SDC = constraints/ssbtx_part$(GRADE_SDC)_flow.sdc
top_SDC = constraints/ssbtx$(GRADE_SDC)_flow.sdc
part_CONFIGS = flow/part/config.mk $(addprefix flow/part/,$(GRADE_CONFIG))
top_CONFIGS = flow/top/config.mk $(addprefix flow/top/,$(GRADE_CONFIG))

PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef)
part_LEFS = $(CELL_LEFS) $(PLATFORM_LEF)/fakeram7_64x28.lef
top_LEFS = $(CELL_LEFS) $(PLATFORM_LEF)/fakeram7_256x32.lef $(FLOW_BUILD)/ssbtx_part/ssbtx_part.lef
part_GROUPS = g_position[0] g_position[1] g_position[2] g_position[3] g_position[4] g_position[5] g_position[6] g_position[7]
top_GROUPS = u_dac_gather u_window u_regs u_axi_slave u_bridge u_tone u_source u_pattern

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py

# Hooks of the stages from the clock tree on, and the line of a level's
# configuration where their settings begin
# Each level's hash leaves out the scripts that only the other level reads.
LATE_SCRIPTS = $(wildcard flow/scripts/clock_*.tcl flow/scripts/route_*.tcl flow/scripts/final_*.tcl)
TOP_LATE_SCRIPTS = $(wildcard flow/scripts/top_clock_*.tcl flow/scripts/top_route_*.tcl flow/scripts/top_final_*.tcl)
PLACE_SCRIPTS = $(filter-out $(LATE_SCRIPTS) $(TOP_LATE_SCRIPTS),$(wildcard flow/scripts/*.tcl))
LATE_SETTINGS = ^\# Clock tree
part_PLACE_SCRIPTS = $(filter-out flow/scripts/top_%,$(PLACE_SCRIPTS))
top_PLACE_SCRIPTS = $(filter-out flow/scripts/part_%,$(PLACE_SCRIPTS))
part_LATE_SCRIPTS = $(LATE_SCRIPTS)
# A grade's own hooks of the top (flow/top/*_GRADE.tcl) count for that
# grade alone, so that the other grade's stages stay as they are.
# The clock slew step of the final stage serves both levels.
top_LATE_SCRIPTS = $(TOP_LATE_SCRIPTS) flow/scripts/final_clock_slew.tcl $(if $(GRADE),$(wildcard flow/top/*_$(GRADE).tcl))

# The top is placed on the partition's views, so new views clear its stages
# as a change of its own settings does.
part_VIEWS =
top_VIEWS = $(wildcard $(FLOW_BUILD)/ssbtx_part/ssbtx_part.lef $(FLOW_BUILD)/ssbtx_part/ssbtx_part_*.lib)

# $(1) level, $(2) design
define LEVEL_RULES
$(1)_WORK = $(abspath $(FLOW_BUILD)/$(2))
$(1)_RESULTS = $$($(1)_WORK)/results/asap7/$(2)/base

# The netlist comes from our own synthesis, so the flow's synthesis stage is
# bypassed: make is told that its outputs are current.
ORFS_$(1) = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(abspath $$(lastword $$($(1)_CONFIGS))) WORK_HOME=$$($(1)_WORK) \
  NUM_CORES=$$(FLOW_CORES) DONT_USE_CELLS="$$(FLOW_DONT_USE)" \
  SYNTH_NETLIST_FILES=$$(abspath $$($(1)_NETLIST)) SDC_FILE=$$(abspath $$($(1)_SDC)) \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

# Inputs are copied only when they change, so that switching to another
# netlist or constraints file is seen whatever its age. The flow does not
# follow its hooks, so a change of our settings or scripts clears the
# layout stages too: settings up to the clock tree and the placement
# scripts clear every stage, the later settings and hooks only the clock
# tree and what follows it. The thread count is left out of the hash; runs
# repeat exactly only at one count, and the recorded runs use 8.
.PHONY: $(1)-inputs
$(1)-inputs:
	mkdir -p $$($(1)_RESULTS)
	if ! cmp -s $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v || ! cmp -s $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc; then \
	  rm -f $$($(1)_RESULTS)/1_synth.* $$($(1)_RESULTS)/[2-6]_*; \
	  cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v; \
	  cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc; \
	fi
	{ echo "$$(filter-out FLOW_CORES=% --,$$(MAKEFLAGS))"; sed -s '/$$(LATE_SETTINGS)/,$$$$d' $$($(1)_CONFIGS); \
	  cat $$($(1)_PLACE_SCRIPTS) $$($(1)_VIEWS); } | md5sum > $$($(1)_RESULTS)/settings.new
	if ! cmp -s $$($(1)_RESULTS)/settings.new $$($(1)_RESULTS)/settings.md5; then \
	  rm -f $$($(1)_RESULTS)/[2-6]_*; \
	  mv $$($(1)_RESULTS)/settings.new $$($(1)_RESULTS)/settings.md5; \
	fi
	{ sed -s -n '/$$(LATE_SETTINGS)/,$$$$p' $$($(1)_CONFIGS); cat $$($(1)_LATE_SCRIPTS); } | md5sum > $$($(1)_RESULTS)/late_settings.new
	if ! cmp -s $$($(1)_RESULTS)/late_settings.new $$($(1)_RESULTS)/late_settings.md5; then \
	  rm -f $$($(1)_RESULTS)/[4-6]_*; \
	  mv $$($(1)_RESULTS)/late_settings.new $$($(1)_RESULTS)/late_settings.md5; \
	fi

.PHONY: $(1)-floorplan $(1)-place $(1)-place-report $(1)-picture check-floorplan-$(1)
$(1)-floorplan: $(1)-inputs
	$$(ORFS_$(1)) floorplan

$(1)-place: $(1)-inputs
	$$(ORFS_$(1)) place
	DB_FILE=$$($(1)_RESULTS)/3_place.odb DEF_FILE=$$($(1)_WORK)/placed.def VERILOG_FILE=$$($(1)_WORK)/placed.v \
	  $$(PNR) flow/scripts/write_def.tcl

# Timing and a trial global route of the placement, for the run table
$(1)-place-report:
	$$(ORFS_$(1)) run RUN_SCRIPT=$$(abspath flow/scripts/place_report.tcl) RUN_LOG_NAME_STEM=place_report

$(1)-picture:
	LAYOUT_LEFS="$$($(1)_LEFS)" LAYOUT_DEF=$$($(1)_WORK)/placed.def LAYOUT_PNG=$$($(1)_WORK)/placed.png \
	  LAYOUT_GROUPS="$$($(1)_GROUPS)" QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit scripts/render_layout.tcl

check-floorplan-$(1):
	$$(CHECK_FLOORPLAN) --level $(1) --def $$($(1)_WORK)/placed.def --config $$($(1)_CONFIGS) --lef $$($(1)_LEFS) $$(FLOORPLAN_$(1)_OPTIONS) \
	  --pending tb/pending
endef

$(eval $(call LEVEL_RULES,part,ssbtx_part))
$(eval $(call LEVEL_RULES,top,ssbtx))

# A built file is copied on only when its content changed, so that the
# stages that read it are not redone for a new date alone: the flow streams
# its GDS again at every final stage, and writes the views at every call. A
# GDS is compared without the dates that each stream stamps into it.
UPDATE = cmp -s $(1) $(2) || cp $(1) $(2)
UPDATE_GDS = python3 scripts/same_gds.py $(1) $(2) || cp $(1) $(2)

# Partition from the clock tree to the hand-off files
# Each stage leaves its database as DEF too, for the tools that can't read
# the flow's database, and a later stage starts from the one before.
part_STAGE_DEF = DB_FILE=$(part_RESULTS)/$(1).odb DEF_FILE=$(part_WORK)/$(2).def VERILOG_FILE=$(part_WORK)/$(2).v \
  $(PNR) flow/scripts/write_def.tcl

.PHONY: part-cts part-grt part-route part-final part-views part-handoff part-picture-routed
part-cts: part-place
	$(ORFS_part) cts
	$(call part_STAGE_DEF,4_cts,cts)

part-grt: part-cts
	$(ORFS_part) grt
	$(call part_STAGE_DEF,5_1_grt,grt)

part-route: part-grt
	$(ORFS_part) route
	$(call part_STAGE_DEF,5_route,route)

# The flow's last stage extracts the routed design and streams the GDS.
part-final: part-route
	$(ORFS_part) finish
	$(call UPDATE,$(part_RESULTS)/6_final.def,$(part_WORK)/final.def)
	$(call UPDATE_GDS,$(part_RESULTS)/6_final.gds,$(part_WORK)/final.gds)
	$(call UPDATE,$(part_RESULTS)/6_final.v,$(part_WORK)/final.v)

# Abstract and timing views of the routed partition, one session a corner,
# from the constraints without set_driving_cell and without the flow's
# multicycle paths on the scan ports, which the top sets for its own. The
# written constraints continue long commands over lines, which are joined
# first.
part-views: part-final
	sed -e ':join' -e '/\\$$/{N; s/\\\n//; b join}' $(part_RESULTS)/6_final.sdc \
	  | grep -v -e '^set_driving_cell' -e '^set_multicycle_path' > $(part_RESULTS)/6_final_views.sdc
	for corner in slow typical fast; do \
	  $(ORFS_part) run RUN_SCRIPT=$(abspath flow/scripts/final_views.tcl) RUN_LOG_NAME_STEM=final_views_$$corner CORNERS=$$corner \
	    > $(part_WORK)/final_views_$$corner.log 2>&1 || { tail -20 $(part_WORK)/final_views_$$corner.log; exit 1; }; \
	done

# Picture of the routed partition with its clock nets
part-picture-routed:
	LAYOUT_LEFS="$(part_LEFS)" LAYOUT_DEF=$(part_WORK)/final.def LAYOUT_PNG=$(part_WORK)/routed.png LAYOUT_PIXEL=0.15 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit scripts/render_routed.tcl

# The files that the sign-off configuration names
part-handoff: part-views
	for corner in slow typical fast; do \
	  $(call UPDATE,$(part_RESULTS)/final/ssbtx_part_$$corner.lib,$(part_WORK)/ssbtx_part_$$corner.lib); \
	done
	$(call UPDATE,$(part_RESULTS)/final/ssbtx_part.lef,$(part_WORK)/ssbtx_part.lef)

# The partition's own checks of the targets that sign-off doesn't measure:
# the clock trunk's layers, the clock's spread and balance at both corners,
# and the utilization after routing
TRUNK_LAYERS = M5 M6
TRUNK_SHARE_PCT = 90
CLOCK_LIMITS = CLOCK_SPREAD_PS=30 CLOCK_MACRO_PS=50 CLOCK_GATE_PS=10
UTILIZATION_PCT = 48
UTILIZATION_TOLERANCE = 1
PART_CHECKS = $(part_WORK)/checks

CHECK_TRUNK = python3 scripts/check_clock_trunk.py --layers $(TRUNK_LAYERS) --min-share $(TRUNK_SHARE_PCT)
CHECK_UTILIZATION = python3 scripts/check_utilization.py --lef $(part_LEFS) \
  --target $(UTILIZATION_PCT) --tolerance $(UTILIZATION_TOLERANCE)

# $(1) database in the results folder, $(2) log stem; fails unless both
# corners pass
define CLOCK_REPORT
mkdir -p $(PART_CHECKS); \
for corner in slow fast; do \
  $(ORFS_part) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=$(2)_$$corner CORNERS=$$corner \
    CLOCK_DB=$(1) CLOCK_SDC=6_final_views.sdc CLOCK_SPEF=6_final.spef $(CLOCK_LIMITS) \
    > $(PART_CHECKS)/$(2)_$$corner.log 2>&1; \
  grep '^CLOCK' $(PART_CHECKS)/$(2)_$$corner.log; \
done; \
for corner in slow fast; do \
  grep -q "^CLOCK PASS corner $$corner" $(PART_CHECKS)/$(2)_$$corner.log || exit 1; \
done
endef

.PHONY: part-checks check-trunk-part check-clock-part check-utilization-part test-part-checks
part-checks: check-trunk-part check-clock-part check-clock-slew-part check-utilization-part $(if $(GRADE),check-spares-part)

check-trunk-part:
	mkdir -p $(PART_CHECKS)
	$(CHECK_TRUNK) --def $(part_WORK)/final.def --report $(PART_CHECKS)/trunk.txt

check-clock-part:
	$(call CLOCK_REPORT,6_final.odb,clock)
	cp $(part_WORK)/reports/asap7/ssbtx_part/base/clock_slow.txt $(part_WORK)/reports/asap7/ssbtx_part/base/clock_fast.txt $(PART_CHECKS)/

check-utilization-part:
	$(CHECK_UTILIZATION) --def $(part_WORK)/final.def

# Clock slew of a routed level: every pin on a clock path, from each clock
# port through buffers, inverters and clock gates to the clock pins of
# registers, SRAMs and partitions, within the specification's clock slew
# limit (clock_slew_ps of the level's locked limits), which the SDC sets on
# clock paths, in each sign-off mode at both corners, with the parasitics
# that sign-off extracted for the level (its folder, CLOCK_SLEW_SIGNOFF_part
# or _top). Sign-off's electrical check holds every pin to the signal limit
# alone and reports no figure against the clock-path one, so this check
# stands in for that part of it; it runs after the level's sign-off.
part_MODE_SDCS = constraints/ssbtx_part$(GRADE_SDC)_func.sdc constraints/ssbtx_part_shift.sdc
top_MODE_SDCS = constraints/ssbtx$(GRADE_SDC)_func.sdc constraints/ssbtx_shift.sdc
part_LIMITS = signoff/ssbtx_part$(GRADE_SDC).limits.toml
top_LIMITS = signoff/ssbtx$(GRADE_SDC).limits.toml
CLOCK_SLEW_LIMIT = $(shell sed -n 's/^clock_slew_ps *= *\([0-9.]*\).*/\1/p' $($(1)_LIMITS))
CLOCK_SLEW_SIGNOFF_part ?= $(BUILD)/signoff/ssbtx_part$(GRADE_SDC)
CLOCK_SLEW_SIGNOFF_top ?= $(BUILD)/signoff/ssbtx$(GRADE_SDC)

# $(1) level, $(2) database in its results folder, $(3) sign-off folder
# whose parasitics/SS.spef and FF.spef are read, $(4) report stem; fails
# unless every mode passes at both corners
define CLOCK_SLEW_CHECK
mkdir -p $($(1)_WORK)/checks; \
failed=0; \
for sdc in $($(1)_MODE_SDCS); do \
  for corner in slow fast; do \
    stem=$(4)_$$(basename $$sdc .sdc)_$$corner; \
    $(ORFS_$(1)) run RUN_SCRIPT=$(abspath scripts/clock_slew_report.tcl) RUN_LOG_NAME_STEM=$$stem CORNERS=$$corner \
      CLOCK_DB=$(2) CLOCK_SPEF=$(abspath $(3))/parasitics/$$(case $$corner in slow) echo SS;; *) echo FF;; esac).spef \
      CLOCK_MODE_SDC=$(abspath .)/$$sdc CLOCK_SLEW_PS="$(call CLOCK_SLEW_LIMIT,$(1))" \
      CLOCK_SLEW_REPORT=$($(1)_WORK)/checks/$$stem.txt > $($(1)_WORK)/checks/$$stem.log 2>&1; \
    grep '^CLOCK SLEW' $($(1)_WORK)/checks/$$stem.log; \
    grep -q "^CLOCK SLEW PASS mode" $($(1)_WORK)/checks/$$stem.log || failed=1; \
  done; \
done; \
test $$failed = 0
endef

.PHONY: check-clock-slew-part check-clock-slew-top test-clock-slew-part test-clock-slew-top
check-clock-slew-part check-clock-slew-top: check-clock-slew-%:
	$(call CLOCK_SLEW_CHECK,$*,6_final.odb,$(CLOCK_SLEW_SIGNOFF_$*),clock_slew)

# Its bad cases: the routed level with the first buffer on the clock
# port's net swapped for the kit's weakest buffer, whose footprint is
# another but whose pins the parasitics still name, must fail on the pins'
# slew, and the level with sign-off's parasitics less those of the tree's
# nets (clknet_*) must fail on those nets' drivers.
test-clock-slew-part test-clock-slew-top: test-clock-slew-%:
	mkdir -p $($*_WORK)/checks
	$(ORFS_$*) run RUN_SCRIPT=$(abspath scripts/clock_slew_bad_case.tcl) RUN_LOG_NAME_STEM=clock_slew_bad_case \
	  CLOCK_PORT=clk > $($*_WORK)/checks/clock_slew_bad_case.log 2>&1
	grep 'swapped for' $($*_WORK)/checks/clock_slew_bad_case.log
	! ( $(call CLOCK_SLEW_CHECK,$*,clock_slew_bad_case.odb,$(CLOCK_SLEW_SIGNOFF_$*),clock_slew_bad_case) )
	grep -q '^CLOCK SLEW FAIL pins' $($*_WORK)/checks/clock_slew_bad_case_ssbtx$(if $(filter part,$*),_part)$(GRADE_SDC)_func_slow.log
	mkdir -p $($*_WORK)/checks/no_wires/parasitics
	for corner in SS FF; do \
	  awk '/^\*NAME_MAP/{map=1} map && /^\*[0-9]+ /{name[$$1]=$$2} /^\*PORTS/{map=0} \
	    /^\*D_NET/{skip = name[$$2] ~ /^clknet_/} !skip{print} /^\*END/{skip=0}' \
	    $(CLOCK_SLEW_SIGNOFF_$*)/parasitics/$$corner.spef > $($*_WORK)/checks/no_wires/parasitics/$$corner.spef || exit 1; \
	done
	! ( $(call CLOCK_SLEW_CHECK,$*,6_final.odb,$($*_WORK)/checks/no_wires,clock_slew_no_wires) )
	grep -q '^CLOCK SLEW FAIL parasitics' $($*_WORK)/checks/clock_slew_no_wires_ssbtx$(if $(filter part,$*),_part)$(GRADE_SDC)_func_slow.log

# Spare banks of the grade's levels: their cells, the reach of the
# partition's grid over every site, and that repair left them tied and
# untouched. SPARE_USED_top names the spares that an ECO took.
CHECK_SPARES = python3 scripts/check_spares.py
SPARE_BANKS_part = 42
SPARE_BANKS_top = 8
SPARE_DISTANCE_part = --max-distance 20

.PHONY: check-spares-part check-spares-top
check-spares-part check-spares-top: check-spares-%:
	mkdir -p $($*_WORK)/checks
	$(CHECK_SPARES) --def $($*_WORK)/final.def --lef $($*_LEFS) --banks $(SPARE_BANKS_$*) $(SPARE_DISTANCE_$*) \
	  $(if $(SPARE_USED_$*),--eco-used $(SPARE_USED_$*)) --report $($*_WORK)/checks/spares.txt

# Each check must fail on its bad case: the routed partition with its
# trunk moved onto M3, a register clocked straight from the port, the
# placed partition before the tree and repairs, the clock port's first
# buffer swapped for the weakest, and sign-off's parasitics without the
# clock tree's nets.
test-part-checks:
	mkdir -p $(PART_CHECKS)
	sed -e 's/^\( *\(+ ROUTED\|NEW\)\) M[56] /\1 M3 /' $(part_WORK)/final.def > $(PART_CHECKS)/trunk_bad_case.def
	! $(CHECK_TRUNK) --def $(PART_CHECKS)/trunk_bad_case.def > $(PART_CHECKS)/trunk_bad_case.log
	grep -q '^FAIL trunk' $(PART_CHECKS)/trunk_bad_case.log
	$(ORFS_part) run RUN_SCRIPT=$(abspath scripts/clock_report_bad_case.tcl) RUN_LOG_NAME_STEM=clock_bad_case \
	  > $(PART_CHECKS)/clock_bad_case.log 2>&1
	! ( $(call CLOCK_REPORT,clock_bad_case.odb,clock_bad_case) )
	grep -q '^CLOCK FAIL spread' $(PART_CHECKS)/clock_bad_case_slow.log
	! $(CHECK_UTILIZATION) --def $(part_WORK)/placed.def > $(PART_CHECKS)/utilization_bad_case.log
	grep -q '^FAIL utilization' $(PART_CHECKS)/utilization_bad_case.log
	$(MAKE) -f flow/flow.mk test-clock-slew-part
	$(if $(GRADE),$(MAKE) -f tests/spares.mk test-check-spares SPARES_DEF=$(part_WORK)/final.def SPARES_LEFS="$(part_LEFS)")

# Top from the clock tree to the merged GDS
# Each stage leaves its database as DEF too, as the partition's do. The last
# stage streams the top with the partition's own GDS merged in for its four
# instances.
top_STAGE_DEF = DB_FILE=$(top_RESULTS)/$(1).odb DEF_FILE=$(top_WORK)/$(2).def VERILOG_FILE=$(top_WORK)/$(2).v \
  $(PNR) flow/scripts/write_def.tcl

.PHONY: top-cts top-grt top-route top-final top-routed-picture top-mesh-picture
top-cts: top-inputs
	$(ORFS_top) cts
	$(call top_STAGE_DEF,4_cts,cts)

top-grt: top-cts
	$(ORFS_top) grt
	$(call top_STAGE_DEF,5_1_grt,grt)

top-route: top-grt
	$(ORFS_top) route
	$(call top_STAGE_DEF,5_route,route)

top-final: top-route $(part_WORK)/final.gds
	$(ORFS_top) finish
	$(call UPDATE,$(top_RESULTS)/6_final.def,$(top_WORK)/final.def)
	$(call UPDATE_GDS,$(top_RESULTS)/6_final.gds,$(top_WORK)/final.gds)
	$(call UPDATE,$(top_RESULTS)/6_final.v,$(top_WORK)/final.v)

# The sign-off configuration's supply sources: the bumps' pad footprints on
# the M9 straps of the routed top. At 40 um the drop at the partitions was
# 1.56% (run top-15), against 1.5%.
BUMP_PITCH = 30
BUMPS = signoff/ssbtx$(GRADE_SDC).bumps.toml
.PHONY: top-bumps
top-bumps:
	python3 scripts/bump_sources.py --def $(top_WORK)/final.def --pitch $(BUMP_PITCH) --output $(BUMPS)

# Abstract and timing views of the routed top, for the chip that takes it,
# written as the partition's are: one session a corner, from the written
# constraints without set_driving_cell and without the flow's multicycle
# paths on the scan ports.
.PHONY: top-views
top-views: top-final
	sed -e ':join' -e '/\\$$/{N; s/\\\n//; b join}' $(top_RESULTS)/6_final.sdc \
	  | grep -v -e '^set_driving_cell' -e '^set_multicycle_path' > $(top_RESULTS)/6_final_views.sdc
	for corner in slow typical fast; do \
	  $(ORFS_top) run RUN_SCRIPT=$(abspath flow/scripts/final_views.tcl) RUN_LOG_NAME_STEM=final_views_$$corner CORNERS=$$corner \
	    > $(top_WORK)/final_views_$$corner.log 2>&1 || { tail -20 $(top_WORK)/final_views_$$corner.log; exit 1; }; \
	done

# The hand-off set of both levels in one folder: the routed database, and
# the DEF, GDS and netlist that sign-off read, abstract, timing view of each corner, netlist, parasitics and
# the constraints of each mode, with the grade fragment and its script,
# the clock trunk reports of the own checks and the reference model. The
# top's GDS holds the partitions' layout. The model reads QTAPS from the
# RTL package, so the package goes beside it as the model expects.
HANDOFF = $(GRADE_BUILD)/handoff
.PHONY: level-handoff
level-handoff: top-views check-trunk-part check-trunk-top
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/model $(HANDOFF)/rtl
	for level in part top; do \
	  case $$level in part) design=ssbtx_part; results=$(part_RESULTS); work=$(part_WORK); checks=$(PART_CHECKS);; \
	    top) design=ssbtx; results=$(top_RESULTS); work=$(top_WORK); checks=$(TOP_CHECKS);; esac; \
	  cp $$results/6_final.odb $(HANDOFF)/$$design.odb; \
	  cp $$work/final.def $(HANDOFF)/$$design.def; \
	  cp $$work/final.gds $(HANDOFF)/$$design.gds; \
	  cp $$work/final.v $(HANDOFF)/$$design.v; \
	  cp $$results/6_final.spef $(HANDOFF)/$$design.spef; \
	  cp $$results/final/$$design.lef $(HANDOFF)/; \
	  for corner in slow typical fast; do cp $$results/final/$${design}_$$corner.lib $(HANDOFF)/; done; \
	  cp constraints/$${design}_func.sdc constraints/$${design}_shift.sdc $(HANDOFF)/; \
	  if [ -n "$(GRADE)" ]; then cp constraints/$${design}$(GRADE_SDC)_func.sdc $(HANDOFF)/; fi; \
	  cp $$checks/trunk.txt $(HANDOFF)/$${design}_trunk.txt; \
	done
	cp constraints/ssbtx_speed.sdc constraints/ssbtx_grade.sdc scripts/grade.tcl $(HANDOFF)/
	cp $(GRADE_MODEL)/model/ssbtx_model.py $(HANDOFF)/model/
	cp $(GRADE_MODEL)/rtl/ssbtx_pkg.sv $(HANDOFF)/rtl/
	cd $(HANDOFF) && find . -type f ! -name MANIFEST.md5 | sort | xargs md5sum > MANIFEST.md5
	@echo "hand-off set in $(HANDOFF):"; cat $(HANDOFF)/MANIFEST.md5

top-routed-picture:
	LAYOUT_LEFS="$(top_LEFS)" LAYOUT_DEF=$(top_WORK)/final.def LAYOUT_PNG=$(top_WORK)/final.png LAYOUT_PIXEL=0.5 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit scripts/render_routed.tcl

# The supply mesh of the routed top, M7 to M9
top-mesh-picture:
	LAYOUT_LEFS="$(top_LEFS)" LAYOUT_DEF=$(top_WORK)/final.def LAYOUT_PNG=$(top_WORK)/mesh.png LAYOUT_LAYERS="M7 V7 M8 V8 M9" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit scripts/render_mesh.tcl

# The top's own checks of the targets that sign-off doesn't measure: the
# channel widths, the clock trunk's layers, and the clock's skew and
# insertion delays at both corners, here on the final layout.
TOP_TRUNK_LAYERS = M6 M7
TOP_CLOCK_LIMITS = PIN_SKEW_PS=10 BALANCE_PS=15 SPREAD_PS=30 MATCH_PS=15
TOP_CHECKS = $(top_WORK)/checks
CHECK_TRUNK_TOP = python3 scripts/check_top_trunk.py --ports clk aclk --layers $(TOP_TRUNK_LAYERS) --min-share $(TRUNK_SHARE_PCT)
CHECK_CHANNELS = python3 scripts/check_top_channels.py --lef $(top_LEFS) --max-width 10

# $(1) database, $(2) its constraints, $(3) its parasitics or empty for
# global routes, $(4) report stem; fails unless both corners pass. The
# written constraints name the slow library for the input drivers, which
# the fast corner alone doesn't load, so a copy leaves the library out.
define TOP_CLOCK_REPORT
mkdir -p $(TOP_CHECKS); \
sed 's/^set_driving_cell -library [^ ]*/set_driving_cell/' $(top_RESULTS)/$(2) > $(top_RESULTS)/$(4).sdc; \
for corner in slow fast; do \
  $(ORFS_top) run RUN_SCRIPT=$(abspath scripts/top_clock_report.tcl) RUN_LOG_NAME_STEM=$(4)_$$corner CORNERS=$$corner \
    CLOCK_DB=$(1) CLOCK_SDC=$(4).sdc CLOCK_SPEF=$(3) CLOCK_REPORT=$(TOP_CHECKS)/$(4)_$$corner.txt $(TOP_CLOCK_LIMITS) \
    > $(TOP_CHECKS)/$(4)_$$corner.log 2>&1; \
  grep '^CLOCK' $(TOP_CHECKS)/$(4)_$$corner.log; \
done; \
for corner in slow fast; do \
  grep -q "^CLOCK PASS corner $$corner" $(TOP_CHECKS)/$(4)_$$corner.log || exit 1; \
done
endef

.PHONY: top-checks check-channels-top check-trunk-top check-clock-top check-clock-top-grt check-bumps-top
top-checks: check-channels-top check-trunk-top check-clock-top check-clock-slew-top check-flat check-bumps-top $(if $(GRADE),check-spares-top) \
  $(if $(filter 1100,$(GRADE)),check-part-straps check-route-top)

# The grade's M7 straps over the partitions: the routed top after the step
# against the same database before it, in the route stage, and the
# router's own check of the whole final top, which must find no violation
# An ECO on the grade's top keeps its base's supply shapes and names the
# base's route stage here.
PART_STRAPS = python3 scripts/check_part_straps.py --lef $(top_LEFS)
STRAPS_RESULTS ?= $(top_RESULTS)

.PHONY: check-part-straps check-route-top
check-part-straps:
	mkdir -p $(TOP_CHECKS)
	$(PART_STRAPS) --base $(STRAPS_RESULTS)/5_2_route_mesh.def --new $(STRAPS_RESULTS)/5_2_route_straps.def \
	  > $(TOP_CHECKS)/straps.txt || { cat $(TOP_CHECKS)/straps.txt; exit 1; }
	cat $(TOP_CHECKS)/straps.txt

check-route-top:
	mkdir -p $(TOP_CHECKS)
	$(call ROUTE_CHECK,$(top_WORK)/final.def,$(top_LEFS),$(TOP_CHECKS)/route_check.log) \
	  || { $(call ROUTE_VIOLATIONS,$(TOP_CHECKS)/route_check.log); echo "FAIL router check of $(top_WORK)/final.def"; exit 1; }
	echo "PASS router check of $(top_WORK)/final.def: no violation"

# The committed supply sources must be the ones that the routed top gives.
check-bumps-top:
	mkdir -p $(TOP_CHECKS)
	python3 scripts/bump_sources.py --def $(top_WORK)/final.def --pitch $(BUMP_PITCH) --output $(TOP_CHECKS)/bumps.toml
	cmp $(TOP_CHECKS)/bumps.toml $(BUMPS) && echo "PASS bumps: $(BUMPS) matches the routed top"

check-channels-top:
	$(CHECK_CHANNELS) --def $(top_WORK)/final.def

check-trunk-top:
	mkdir -p $(TOP_CHECKS)
	$(CHECK_TRUNK_TOP) --def $(top_WORK)/final.def --report $(TOP_CHECKS)/trunk.txt

check-clock-top:
	$(call TOP_CLOCK_REPORT,6_final.odb,6_final.sdc,6_final.spef,clock)

check-clock-top-grt:
	$(call TOP_CLOCK_REPORT,5_1_grt.odb,5_1_grt.sdc,,clock_grt)

# Flat timing of the top with the four partitions, their final netlists
# and each partition's parasitics read for its instance, at SS and FF, in
# both modes. The timing views leave the partitions' own paths out of the
# top's sign-off; this puts them back.
FLAT_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_CELLS = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
FLAT_LIBS_SS = $(foreach vt,RVT LVT SLVT,$(addprefix $(FLAT_NLDM)/asap7sc7p5t_,$(subst %,$(vt)_SS,$(FLAT_CELLS))))
FLAT_LIBS_FF = $(foreach vt,RVT LVT SLVT,$(addprefix $(FLAT_NLDM)/asap7sc7p5t_,$(subst %,$(vt)_FF,$(FLAT_CELLS))))
FLAT_MACROS = $(FLAT_NLDM)/fakeram7_256x32.lib $(FLAT_NLDM)/fakeram7_64x28.lib
FLAT_TOP = $(top_RESULTS)/6_final.v $(top_RESULTS)/6_final.spef
FLAT_PART = $(part_RESULTS)/6_final.v $(part_RESULTS)/6_final.spef
TOP_SDC_func = constraints/ssbtx$(GRADE_SDC)_func.sdc
TOP_SDC_shift = constraints/ssbtx_shift.sdc
STA ?= sta

# $(1) corner, $(2) mode
define FLAT_RUN
@FLAT_LIBS="$(FLAT_LIBS_$(1)) $(FLAT_MACROS)" FLAT_TOP="$(FLAT_TOP)" FLAT_PART="$(FLAT_PART)" \
  FLAT_SDC=$(TOP_SDC_$(2)) FLAT_NAME="$(2) $(1)" FLAT_REPORT=$(TOP_CHECKS)/flat_$(2)_$(1).txt \
  $(STA) -no_splash -threads $(FLOW_CORES) -exit scripts/flat_timing.tcl > $(TOP_CHECKS)/flat_$(2)_$(1).log 2>&1; \
grep '^FLAT' $(TOP_CHECKS)/flat_$(2)_$(1).log
endef

.PHONY: check-flat
check-flat:
	mkdir -p $(TOP_CHECKS)
	$(call FLAT_RUN,SS,func)
	$(call FLAT_RUN,FF,func)
	$(call FLAT_RUN,SS,shift)
	$(call FLAT_RUN,FF,shift)
	! grep -L '^FLAT PASS' $(TOP_CHECKS)/flat_func_SS.log $(TOP_CHECKS)/flat_func_FF.log \
	  $(TOP_CHECKS)/flat_shift_SS.log $(TOP_CHECKS)/flat_shift_FF.log | grep .

# Worst setup and hold slack through the partitions' ports in function, at
# SS and FF, with the partitions flat and on their timing views, for the
# views' error at the boundary. It is a report with no limit, but a run
# that finds no figure fails.
PORT_PART_flat = $(FLAT_PART)
PORT_PART_model_SS = $(part_WORK)/ssbtx_part_slow.lib
PORT_PART_model_FF = $(part_WORK)/ssbtx_part_fast.lib

# $(1) flat or model, $(2) corner, $(3) the partition's files
define PORT_RUN
@PORT_LIBS="$(FLAT_LIBS_$(2)) $(FLAT_MACROS)" PORT_SETUP=$(1) PORT_TOP="$(FLAT_TOP)" PORT_PART="$(3)" \
  PORT_SDC=$(TOP_SDC_func) PORT_NAME="func $(2)" PORT_REPORT=$(TOP_CHECKS)/port_slack_$(1)_$(2).txt \
  $(STA) -no_splash -threads $(FLOW_CORES) -exit scripts/partition_port_slack.tcl > $(TOP_CHECKS)/port_slack_$(1)_$(2).log 2>&1; \
status=$$?; grep -e '^PORTSLACK' -e '^Error' $(TOP_CHECKS)/port_slack_$(1)_$(2).log; exit $$status
endef

.PHONY: port-slack
port-slack:
	mkdir -p $(TOP_CHECKS)
	$(call PORT_RUN,flat,SS,$(PORT_PART_flat))
	$(call PORT_RUN,flat,FF,$(PORT_PART_flat))
	$(call PORT_RUN,model,SS,$(PORT_PART_model_SS))
	$(call PORT_RUN,model,FF,$(PORT_PART_model_FF))

# Each of the top's checks must fail on its bad case: partition 3 moved
# 6 um east, which widens its channel to 11 um; the trunk moved onto M3;
# aclk's registers clocked without their delay line; the partitions'
# wires at 30 times their capacitance; the die 30 um taller, which adds
# a row to the bump grid; the clock port's first buffer swapped for the
# weakest; and sign-off's parasitics without the clock tree's nets.
.PHONY: test-top-checks
test-top-checks:
	mkdir -p $(TOP_CHECKS)
	awk '/^DIEAREA/{$$8 += 30000} {print}' $(top_WORK)/final.def > $(TOP_CHECKS)/bumps_bad_case.def
	! ( python3 scripts/bump_sources.py --def $(TOP_CHECKS)/bumps_bad_case.def --pitch $(BUMP_PITCH) \
	      --output $(TOP_CHECKS)/bumps_bad_case.toml && cmp $(TOP_CHECKS)/bumps_bad_case.toml $(BUMPS) )
	awk '/^COMPONENTS/{c=1} c && $$2 == "u_part3" {$$(NF-4) += 6000} /^END COMPONENTS/{c=0} {print}' \
	  $(top_WORK)/final.def > $(TOP_CHECKS)/channels_bad_case.def
	! $(CHECK_CHANNELS) --def $(TOP_CHECKS)/channels_bad_case.def > $(TOP_CHECKS)/channels_bad_case.log
	grep -q '^FAIL channels' $(TOP_CHECKS)/channels_bad_case.log
	sed -e 's/^\( *\(+ ROUTED\|NEW\)\) M[67] /\1 M3 /' $(top_WORK)/final.def > $(TOP_CHECKS)/trunk_bad_case.def
	! $(CHECK_TRUNK_TOP) --def $(TOP_CHECKS)/trunk_bad_case.def > $(TOP_CHECKS)/trunk_bad_case.log
	grep -q '^FAIL trunk' $(TOP_CHECKS)/trunk_bad_case.log
	$(ORFS_top) run RUN_SCRIPT=$(abspath scripts/top_clock_bad_case.tcl) RUN_LOG_NAME_STEM=clock_bad_case \
	  > $(TOP_CHECKS)/clock_bad_case.log 2>&1
	! ( $(call TOP_CLOCK_REPORT,clock_bad_case.odb,6_final.sdc,6_final.spef,clock_bad_case) )
	grep -q '^CLOCK FAIL aclk' $(TOP_CHECKS)/clock_bad_case_slow.log
	awk '/^\*CAP/{c=1; print; next} /^\*(RES|END)/{c=0} c && NF >= 3 {$$NF *= 30} {print}' \
	  $(part_RESULTS)/6_final.spef > $(TOP_CHECKS)/flat_bad_case.spef
	FLAT_LIBS="$(FLAT_LIBS_SS) $(FLAT_MACROS)" FLAT_TOP="$(FLAT_TOP)" \
	  FLAT_PART="$(part_RESULTS)/6_final.v $(TOP_CHECKS)/flat_bad_case.spef" FLAT_SDC=$(TOP_SDC_func) \
	  FLAT_NAME="func SS, bad case" FLAT_REPORT=$(TOP_CHECKS)/flat_bad_case.txt \
	  $(STA) -no_splash -threads $(FLOW_CORES) -exit scripts/flat_timing.tcl > $(TOP_CHECKS)/flat_bad_case.log 2>&1
	grep -q '^FLAT FAIL' $(TOP_CHECKS)/flat_bad_case.log
	$(MAKE) -f flow/flow.mk test-clock-slew-top
ifeq ($(GRADE),1100)
	$(MAKE) -f flow/flow.mk test-part-straps
endif

# Bad cases of the grade's strap checks: an added VDD strap moved 0.6 um
# west, onto the VSS strap beside it, must fail the comparison as a short
# and the router's check; the base with one of its M7 straps left out must
# fail the comparison as a shape missing; an added via to the M6 pins
# moved 2.7 um north, off its pin, must fail it as a via on no pin.
.PHONY: test-part-straps
test-part-straps:
	mkdir -p $(TOP_CHECKS)
	awk '/^SPECIALNETS/{s=1} s && !done && /^ *NEW M7 544 / && $$9 + 0 >= 8016 && $$13 + 0 <= 137616 {$$8 -= 600; $$12 = "*"; done=1} \
	  {print} END {if (!done) exit 1}' $(STRAPS_RESULTS)/5_2_route_straps.def > $(TOP_CHECKS)/straps_short.def
	! $(PART_STRAPS) --base $(STRAPS_RESULTS)/5_2_route_mesh.def --new $(TOP_CHECKS)/straps_short.def \
	  > $(TOP_CHECKS)/straps_short.txt
	grep -m 2 '^FAIL short' $(TOP_CHECKS)/straps_short.txt
	! ( $(call ROUTE_CHECK,$(TOP_CHECKS)/straps_short.def,$(top_LEFS),$(TOP_CHECKS)/route_check_short.log) )
	$(call ROUTE_VIOLATIONS,$(TOP_CHECKS)/route_check_short.log)
	awk '/^SPECIALNETS/{s=1} s && !done && /^ *NEW M7 544 /{done=1; next} {print}' \
	  $(STRAPS_RESULTS)/5_2_route_mesh.def > $(TOP_CHECKS)/straps_missing.def
	! $(PART_STRAPS) --base $(STRAPS_RESULTS)/5_2_route_mesh.def --new $(TOP_CHECKS)/straps_missing.def \
	  > $(TOP_CHECKS)/straps_missing.txt
	grep -m 1 'special shapes of the base are missing or moved' $(TOP_CHECKS)/straps_missing.txt
	awk '/^SPECIALNETS/{s=1} s && / ROUTED M7 544 .*\( [0-9]+ 8016 \)/{a=1} a && !done && / via6_7_/{$$9 += 2700; done=1} \
	  {print} END {if (!done) exit 1}' $(STRAPS_RESULTS)/5_2_route_straps.def > $(TOP_CHECKS)/straps_via.def
	! $(PART_STRAPS) --base $(STRAPS_RESULTS)/5_2_route_mesh.def --new $(TOP_CHECKS)/straps_via.def \
	  > $(TOP_CHECKS)/straps_via.txt
	grep -m 1 'on no VDD pin of' $(TOP_CHECKS)/straps_via.txt

# Abstract and timing views of the placed partition, so that the top can be
# placed before the partition is routed. Each corner's view is written in a
# session of its own: with several corners loaded, every view takes the slow
# clock-to-output and hides hold at the top.
.PHONY: part-abstract
part-abstract:
	grep -v '^set_driving_cell' $(part_RESULTS)/3_place.sdc > $(part_RESULTS)/3_place_views.sdc
	for corner in slow typical fast; do \
	  $(ORFS_part) run RUN_SCRIPT=$(abspath flow/scripts/part_views.tcl) RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner || exit 1; \
	  $(call UPDATE,$(part_RESULTS)/ssbtx_part_$$corner.lib,$(part_WORK)/ssbtx_part_$$corner.lib); \
	done
	$(call UPDATE,$(part_RESULTS)/ssbtx_part.lef,$(part_WORK)/ssbtx_part.lef)

.PHONY: top-inputs
top-inputs: $(part_WORK)/ssbtx_part.lef

$(part_WORK)/ssbtx_part.lef:
	$(MAKE) -f flow/flow.mk part-abstract

# The bad case must fail on every kind of fault that it holds, and the
# placed partition must pass.
.PHONY: test-check-floorplan
test-check-floorplan: check-floorplan-part
	mkdir -p $(FLOW_BUILD)
	! $(CHECK_FLOORPLAN) --level part --def tests/cases/floorplan_bad_part.def \
	  --config $(part_CONFIGS) --lef $(part_LEFS) $(FLOORPLAN_part_OPTIONS) > $(FLOW_BUILD)/floorplan_bad_part.log
	for fault in die utilization keep-out pins macros scan; do \
	  grep -q "^FAIL $$fault:" $(FLOW_BUILD)/floorplan_bad_part.log || { echo "bad case passed $$fault"; exit 1; }; \
	done

# The placed level against the flow's hard rules. The log must show no
# constraint matching nothing, no unconstrained endpoint or unclocked
# register, no illegal macro and no unconnected supply pin.
define CHECK_PLACE_RULE
.PHONY: check-place-$(1)
check-place-$(1):
	$$(ORFS_$(1)) run RUN_SCRIPT=$$(abspath flow/scripts/check_place.tcl) RUN_LOG_NAME_STEM=check_place \
	  CHECK_SDC=$$(abspath $$($(1)_SDC)) > $$(FLOW_BUILD)/check_place_$(1).log 2>&1 \
	  || { tail -20 $$(FLOW_BUILD)/check_place_$(1).log; exit 1; }
	python3 scripts/check_place_log.py $$(FLOW_BUILD)/check_place_$(1).log
endef

$(eval $(call CHECK_PLACE_RULE,part))
$(eval $(call CHECK_PLACE_RULE,top))

# The check must fail on the bad constraints for both reasons they hold,
# and pass on the flow's own.
.PHONY: test-check-place
test-check-place:
	! $(MAKE) -f flow/flow.mk check-place-part part_SDC=tests/cases/check_place_bad_part.sdc > $(BUILD)/flow/check_place_bad.log 2>&1
	grep -q "a constraint matches nothing" $(BUILD)/flow/check_place_bad.log
	grep -q "unconstrained endpoints" $(BUILD)/flow/check_place_bad.log
	$(MAKE) -f flow/flow.mk check-place-part
