# Layout flow of the partition and the top, on OpenROAD-flow-scripts with our own hooks

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 4
BUILD ?= build

include tools/flow.mk

# The platform lists its own cells to avoid and overwrites a list set in a
# design's configuration, so ours goes on the command line. It adds the
# negative-edge scan flops and the one plain flop that has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* ICG*

# Levels: part is the partition ssbtx_part, top the block ssbtx
part_DESIGN = ssbtx_part
top_DESIGN = ssbtx
PART_NETLIST ?= $(BUILD)/synth/ssbtx_part/synth.v
TOP_NETLIST ?= $(BUILD)/synth/ssbtx/synth.v
part_NETLIST = $(PART_NETLIST)
top_NETLIST = $(TOP_NETLIST)
part_SDC = constraints/ssbtx_part_flow.sdc
top_SDC = constraints/ssbtx_flow.sdc

PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef)
part_LEFS = $(CELL_LEFS) $(PLATFORM_LEF)/fakeram7_64x28.lef
top_LEFS = $(CELL_LEFS) $(PLATFORM_LEF)/fakeram7_256x32.lef $(BUILD)/flow/ssbtx_part/ssbtx_part.lef
part_GROUPS = g_position[0] g_position[1] g_position[2] g_position[3] g_position[4] g_position[5] g_position[6] g_position[7]
top_GROUPS = u_dac_gather u_window u_regs u_axi_slave u_bridge u_tone u_source u_pattern

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py

# $(1) level, $(2) design
define LEVEL_RULES
$(1)_WORK = $(abspath $(BUILD)/flow/$(2))
$(1)_RESULTS = $$($(1)_WORK)/results/asap7/$(2)/base

# The netlist comes from our own synthesis, so the flow's synthesis stage is
# bypassed: make is told that its outputs are current.
ORFS_$(1) = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(abspath flow/$(1)/config.mk) WORK_HOME=$$($(1)_WORK) \
  NUM_CORES=$$(FLOW_CORES) DONT_USE_CELLS="$$(FLOW_DONT_USE)" \
  SYNTH_NETLIST_FILES=$$(abspath $$($(1)_NETLIST)) SDC_FILE=$$(abspath $$($(1)_SDC)) \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

# Inputs are copied only when they change, so that switching to another
# netlist or constraints file is seen whatever its age. The flow does not
# follow its hooks, so a change of our settings or scripts clears the
# layout stages too.
.PHONY: $(1)-inputs
$(1)-inputs:
	mkdir -p $$($(1)_RESULTS)
	if ! cmp -s $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v || ! cmp -s $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc; then \
	  rm -f $$($(1)_RESULTS)/1_synth.* $$($(1)_RESULTS)/[2-6]_*; \
	  cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v; \
	  cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc; \
	fi
	{ echo "$$(MAKEFLAGS)"; cat flow/$(1)/config.mk flow/scripts/*.tcl; } | md5sum > $$($(1)_RESULTS)/settings.new
	if ! cmp -s $$($(1)_RESULTS)/settings.new $$($(1)_RESULTS)/settings.md5; then \
	  rm -f $$($(1)_RESULTS)/[2-6]_*; \
	  mv $$($(1)_RESULTS)/settings.new $$($(1)_RESULTS)/settings.md5; \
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
	$$(CHECK_FLOORPLAN) --level $(1) --def $$($(1)_WORK)/placed.def --config flow/$(1)/config.mk --lef $$($(1)_LEFS)
endef

$(eval $(call LEVEL_RULES,part,ssbtx_part))
$(eval $(call LEVEL_RULES,top,ssbtx))

# Abstract and timing views of the placed partition, so that the top can be
# placed before the partition is routed. Each corner's view is written in a
# session of its own: with several corners loaded, every view takes the slow
# clock-to-output and hides hold at the top.
.PHONY: part-abstract
part-abstract:
	grep -v '^set_driving_cell' $(part_RESULTS)/3_place.sdc > $(part_RESULTS)/3_place_views.sdc
	for corner in slow typical fast; do \
	  $(ORFS_part) run RUN_SCRIPT=$(abspath flow/scripts/part_views.tcl) RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner || exit 1; \
	  cp $(part_RESULTS)/ssbtx_part_$$corner.lib $(part_WORK)/; \
	done
	cp $(part_RESULTS)/ssbtx_part.lef $(part_WORK)/

.PHONY: top-inputs
top-inputs: $(part_WORK)/ssbtx_part.lef

$(part_WORK)/ssbtx_part.lef:
	$(MAKE) -f flow/flow.mk part-abstract

# The bad case must fail on every kind of fault that it holds, and the
# placed partition must pass.
.PHONY: test-check-floorplan
test-check-floorplan: check-floorplan-part
	mkdir -p $(BUILD)/flow
	! $(CHECK_FLOORPLAN) --level part --def tests/cases/floorplan_bad_part.def \
	  --config flow/part/config.mk --lef $(part_LEFS) > $(BUILD)/flow/floorplan_bad_part.log
	for fault in die utilization keep-out pins macros scan; do \
	  grep -q "^FAIL $$fault:" $(BUILD)/flow/floorplan_bad_part.log || { echo "bad case passed $$fault"; exit 1; }; \
	done

# The placed level against the flow's hard rules. The log must show no
# constraint matching nothing, no unconstrained endpoint or unclocked
# register, no illegal macro and no unconnected supply pin.
define CHECK_PLACE_RULE
.PHONY: check-place-$(1)
check-place-$(1):
	$$(ORFS_$(1)) run RUN_SCRIPT=$$(abspath flow/scripts/check_place.tcl) RUN_LOG_NAME_STEM=check_place \
	  CHECK_SDC=$$(abspath $$($(1)_SDC)) > $$(BUILD)/flow/check_place_$(1).log 2>&1 \
	  || { tail -20 $$(BUILD)/flow/check_place_$(1).log; exit 1; }
	python3 scripts/check_place_log.py $$(BUILD)/flow/check_place_$(1).log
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
