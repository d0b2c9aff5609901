# Release 1.3: STATUS.SYM_GAP as a metal-only ECO on the 1100 MHz grade's
# base with spare banks

include eco/eco.mk

GAP_PATCHES = $(ECO_PATCHES) eco/sym_gap_rtl.patch eco/sym_gap_model.patch eco/sym_gap_bench.patch
GAP_TREE = $(BUILD)/gap/tree

.PHONY: gap-tree gap-tree-update gap-model-test

# The gap patches apply on top of the DAC format's, to a copy of the same
# sources. Two runs side by side take turns on the lock, and the copy is
# synchronized by content, so files in use by another run keep their dates.
gap-tree:
	mkdir -p $(BUILD)/gap
	flock $(BUILD)/gap/tree.lock $(MAKE) --no-print-directory -f eco/sym_gap.mk gap-tree-update

gap-tree-update:
	rm -rf $(GAP_TREE).new
	mkdir -p $(GAP_TREE).new $(GAP_TREE)
	cp -r $(ECO_SOURCES) $(GAP_TREE).new/
	for patch in $(GAP_PATCHES); do \
	  patch -s -p1 -d $(GAP_TREE).new < $$patch || exit 1; \
	done
	find $(GAP_TREE).new -name '*.orig' -delete
	rsync -r --checksum --delete --exclude /build $(GAP_TREE).new/ $(GAP_TREE)/
	rm -rf $(GAP_TREE).new

gap-model-test:
	cd $(GAP_TREE) && python3 -m pytest -q model/test_model.py

# Layout ECO stage
# The synthesized change, written as bank gates in eco/sym_gap.gates, is
# mapped onto the nearest free spares of the base's routed top. The changed
# nets are routed on M2 to M5 in a session where every other net is held,
# and spliced into the base's DEF, fill included. The flow's last stage then
# extracts the result and streams it with the partitions merged in. No cell
# is placed, moved, resized or removed.
include eco/sym_gap_route.mk

GAP_BASE = $(BUILD)/g1100/flow/ssbtx
GAP_BASE_RESULTS = $(abspath $(GAP_BASE))/results/asap7/ssbtx/base
GAP_ECO = $(BUILD)/gap/eco
GAP_WORK = $(abspath $(BUILD)/gap/flow)
GAP_RESULTS = $(GAP_WORK)/results/asap7/ssbtx/base
GAP_NETLIST = $(BUILD)/gap/synth/ssbtx/synth.v
GAP_LEFS = $(CELL_LEFS) $(PLATFORM_LEF)/fakeram7_256x32.lef $(BUILD)/g1100/flow/ssbtx_part/ssbtx_part.lef

ORFS_gap = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/top/config_1100.mk) WORK_HOME=$(GAP_WORK) \
  NUM_CORES=$(GAP_ROUTE_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  SYNTH_NETLIST_FILES=$(abspath $(GAP_NETLIST)) SDC_FILE=$(abspath constraints/ssbtx_1100_flow.sdc) CLOCK_SLEW_TARGET_PS=

.PHONY: gap-plan gap-layout gap-final

gap-plan:
	mkdir -p $(GAP_ECO)
	python3 scripts/eco_spares.py --def $(GAP_BASE)/final.def --lef $(GAP_LEFS) --gates eco/sym_gap.gates \
	  --edits $(GAP_ECO)/edits.txt --record $(GAP_ECO)/mapping.json --used $(GAP_ECO)/used.txt \
	  > $(GAP_ECO)/mapping.txt || { cat $(GAP_ECO)/mapping.txt; exit 1; }
	tail -1 $(GAP_ECO)/mapping.txt

# Each step runs again only when the content of its inputs changed.
GAP_LAYOUT_INPUTS = $(GAP_BASE)/final.def $(GAP_BASE_RESULTS)/6_final.sdc $(GAP_ECO)/edits.txt \
  scripts/eco_splice.py scripts/def_wiring.py scripts/check_eco_route.py flow/scripts/eco_route.tcl \
  scripts/eco_load.tcl eco/sym_gap_route.mk flow/top/config_1100.mk flow/top/config.mk \
  $(wildcard flow/scripts/top_final_*.tcl) flow/scripts/final_clock_slew.tcl

gap-layout: gap-plan
	mkdir -p $(GAP_RESULTS)
	cat $(GAP_LAYOUT_INPUTS) | md5sum > $(GAP_RESULTS)/layout_inputs.new
	if ! cmp -s $(GAP_RESULTS)/layout_inputs.new $(GAP_RESULTS)/layout_inputs.md5 || [ ! -f $(GAP_RESULTS)/6_final.gds ]; then \
	  rm -f $(GAP_RESULTS)/layout_inputs.md5 $(GAP_RESULTS)/6_*; \
	  $(MAKE) -f eco/sym_gap.mk gap-route GAP_EDITS=$(GAP_ECO)/edits.txt GAP_ROUTE_WORK=$(BUILD)/gap/route || exit 1; \
	  $(MAKE) -f eco/sym_gap.mk gap-route-check || exit 1; \
	  $(MAKE) -f eco/sym_gap.mk gap-final || exit 1; \
	  mv $(GAP_RESULTS)/layout_inputs.new $(GAP_RESULTS)/layout_inputs.md5; \
	fi
	grep '^ECO' $(BUILD)/gap/route/top/report.txt
	$(call UPDATE,$(GAP_RESULTS)/6_final.def,$(GAP_WORK)/final.def)
	$(call UPDATE_GDS,$(GAP_RESULTS)/6_final.gds,$(GAP_WORK)/final.gds)
	$(call UPDATE,$(GAP_RESULTS)/6_final.v,$(GAP_WORK)/final.v)

# The router's check of the whole spliced top, with its bad case: one
# changed net's M3 wire drawn 20 um on across its neighbours
GAP_ROUTED = $(BUILD)/gap/route/top

.PHONY: gap-route-check test-gap-route-check
gap-route-check test-gap-route-check: FLOW_CORES = $(GAP_ROUTE_THREADS)

gap-route-check:
	$(call ROUTE_CHECK,$(GAP_ROUTED)/eco.def,$(GAP_LEFS),$(GAP_ROUTED)/check.log) \
	  || { echo "FAIL router check of $(GAP_ROUTED)/eco.def"; exit 1; }
	echo "PASS router check of $(GAP_ROUTED)/eco.def: no violation"

test-gap-route-check:
	awk '$$1 == "-" { net = $$2 } { print } \
	  !done && / (ROUTED|NEW) M3 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)$$/ && net ~ /^eco_/ \
	  { print "      NEW M3 ( " $$(NF - 6) " " $$(NF - 5) " ) ( * " $$(NF - 5) + 20000 " )"; done = 1 } \
	  END { if (!done) exit 1 }' $(GAP_ROUTED)/eco.def > $(GAP_ROUTED)/check_bad_case.def
	! ( $(call ROUTE_CHECK,$(GAP_ROUTED)/check_bad_case.def,$(GAP_LEFS),$(GAP_ROUTED)/check_bad_case.log) )
	grep 'Number of violations' $(GAP_ROUTED)/check_bad_case.log | tail -1

# The routed ECO stands in for the base's filled database, with the base's
# constraints, and the flow's report and GDS stages follow.
gap-final:
	cp $(BUILD)/gap/route/top/eco.odb $(GAP_RESULTS)/6_1_fill.odb
	cp $(GAP_BASE_RESULTS)/6_1_fill.sdc $(GAP_RESULTS)/6_1_fill.sdc
	cp $(GAP_BASE_RESULTS)/6_final.sdc $(GAP_RESULTS)/6_final.sdc
	$(ORFS_gap) do-6_report do-gds > $(GAP_WORK)/final.log 2>&1 || { tail -30 $(GAP_WORK)/final.log; exit 1; }

# The own checks of the top on the ECO's layout: those of the grade's top
# with their bad cases (channels, trunk, clock skew and the aclk to clk
# balance at both corners, flat timing with the partitions, bump sources,
# and the spare report with the ECO's spares named as used), the floorplan
# rules and the SLVT share
GAP_TOP = GRADE=1100 FLOW_CORES=$(GAP_ROUTE_THREADS) top_WORK=$(GAP_WORK) top_RESULTS=$(GAP_RESULTS) \
  CLOCK_SLEW_SIGNOFF_top=$(BUILD)/signoff/ssbtx_1100_gap \
  SPARE_USED_top=$(GAP_ECO)/used.txt STRAPS_RESULTS=$(GAP_BASE_RESULTS)

.PHONY: gap-checks gap-scan-sim gap-reset-sim gap-ir-check
gap-checks:
	$(MAKE) -f flow/flow.mk top-checks test-top-checks $(GAP_TOP)
	$(CHECK_FLOORPLAN) --level top --def $(GAP_WORK)/final.def --config flow/top/config.mk flow/top/config_1100.mk \
	  --lef $(GAP_LEFS) --pending tb/pending
	python3 scripts/check_vt_mix.py $(GAP_WORK)/final.def

# Scan shift through every chain of the ECO's routed netlist with the
# base's partitions, and the four-state reset simulation of its RTL
gap-scan-sim:
	$(MAKE) scan-sim-top SCAN_DIR=$(BUILD)/gap/tests/scan PART_PLACED=$(BUILD)/g1100/flow/ssbtx_part/final.v \
	  TOP_PLACED=$(GAP_WORK)/final.v

gap-reset-sim:
	$(MAKE) -C $(GAP_TREE) reset-sim reset-sim-test RESET_DIR=$(abspath $(BUILD))/gap/tests/reset

gap-ir-check:
	python3 scripts/check_ir_total.py $(BUILD)/signoff/ssbtx_part_1100/report.json $(BUILD)/signoff/ssbtx_1100_gap/report.json

# DRC on two further draws of windows besides the sign-off run's, and the
# tiles that the changed nets pass with those of them that were checked
SIGNOFF ?= signoff
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
GAP_SIGNOFF = $(BUILD)/signoff/ssbtx_1100_gap

.PHONY: gap-drc-draws
gap-drc-draws:
	mkdir -p $(BUILD)/gap
	$(SIGNOFF) run signoff/ssbtx_1100_gap.toml --only drc --seed 2 --out $(GAP_SIGNOFF)_drc2 > $(BUILD)/gap/drc2.log 2>&1 & \
	$(SIGNOFF) run signoff/ssbtx_1100_gap.toml --only drc --seed 3 --out $(GAP_SIGNOFF)_drc3 > $(BUILD)/gap/drc3.log 2>&1; \
	second=$$?; wait $$!; first=$$?; tail -3 $(BUILD)/gap/drc2.log $(BUILD)/gap/drc3.log; test $$first -eq 0 -a $$second -eq 0
	$(KLAYOUT_PYTHON) scripts/drc_windows.py $(GAP_SIGNOFF) $(GAP_SIGNOFF)_drc2 $(GAP_SIGNOFF)_drc3 \
	  --changed-nets $(GAP_WORK)/final.def $(GAP_BASE)/final.def > $(BUILD)/gap/drc_windows.txt \
	  || { cat $(BUILD)/gap/drc_windows.txt; exit 1; }
	cat $(BUILD)/gap/drc_windows.txt

# Hand-off set of release 1.3 in $(BUILD)/gap/handoff/: the base's set of
# both levels as the grade's flow writes it, and the ECO's top beside it
# with views written as the base's are (one session a corner, from the
# constraints without set_driving_cell and without the flow's multicycle
# paths on the scan ports), the spare reports of both levels, the ECO's
# mapping, pin edits and route report with the masks that it changed, and
# the model of the patched tree.
GAP_HANDOFF = $(BUILD)/gap/handoff

.PHONY: gap-views gap-handoff
gap-views:
	sed -e ':join' -e '/\\$$/{N; s/\\\n//; b join}' $(GAP_RESULTS)/6_final.sdc \
	  | grep -v -e '^set_driving_cell' -e '^set_multicycle_path' > $(GAP_RESULTS)/6_final_views.sdc
	for corner in slow typical fast; do \
	  $(ORFS_gap) run RUN_SCRIPT=$(abspath flow/scripts/final_views.tcl) RUN_LOG_NAME_STEM=final_views_$$corner CORNERS=$$corner \
	    > $(GAP_WORK)/final_views_$$corner.log 2>&1 || { tail -20 $(GAP_WORK)/final_views_$$corner.log; exit 1; }; \
	done

gap-handoff: gap-views
	$(MAKE) -f flow/flow.mk check-spares-part check-spares-top GRADE=1100
	$(MAKE) -f flow/flow.mk check-trunk-top check-spares-top $(GAP_TOP)
	test -f $(BUILD)/g1100/handoff/MANIFEST.md5 || { echo "no base hand-off set: make handoff-1100 first"; exit 1; }
	rm -rf $(GAP_HANDOFF)
	mkdir -p $(GAP_HANDOFF)/eco/model $(GAP_HANDOFF)/eco/rtl
	cp -r $(BUILD)/g1100/handoff $(GAP_HANDOFF)/base
	cp $(BUILD)/g1100/flow/ssbtx_part/checks/spares.txt $(GAP_HANDOFF)/base/ssbtx_part_spares.txt
	cp $(GAP_BASE)/checks/spares.txt $(GAP_HANDOFF)/base/ssbtx_spares.txt
	cp $(GAP_RESULTS)/6_final.odb $(GAP_HANDOFF)/eco/ssbtx.odb
	cp $(GAP_WORK)/final.def $(GAP_HANDOFF)/eco/ssbtx.def
	cp $(GAP_WORK)/final.gds $(GAP_HANDOFF)/eco/ssbtx.gds
	cp $(GAP_WORK)/final.v $(GAP_HANDOFF)/eco/ssbtx.v
	cp $(GAP_RESULTS)/6_final.spef $(GAP_HANDOFF)/eco/ssbtx.spef
	cp $(GAP_RESULTS)/final/ssbtx.lef $(GAP_HANDOFF)/eco/
	for corner in slow typical fast; do cp $(GAP_RESULTS)/final/ssbtx_$$corner.lib $(GAP_HANDOFF)/eco/; done
	cp constraints/ssbtx_func.sdc constraints/ssbtx_1100_func.sdc constraints/ssbtx_shift.sdc $(GAP_HANDOFF)/eco/
	cp constraints/ssbtx_speed.sdc constraints/ssbtx_grade.sdc scripts/grade.tcl $(GAP_HANDOFF)/eco/
	cp $(GAP_WORK)/checks/trunk.txt $(GAP_HANDOFF)/eco/ssbtx_trunk.txt
	cp $(GAP_WORK)/checks/spares.txt $(GAP_HANDOFF)/eco/ssbtx_spares.txt
	cp eco/sym_gap.gates $(GAP_ECO)/mapping.txt $(GAP_ECO)/edits.txt $(GAP_HANDOFF)/eco/
	cp $(BUILD)/gap/route/top/report.txt $(GAP_HANDOFF)/eco/route_report.txt
	cp $(GAP_TREE)/model/ssbtx_model.py $(GAP_HANDOFF)/eco/model/
	cp $(GAP_TREE)/rtl/ssbtx_pkg.sv $(GAP_HANDOFF)/eco/rtl/
	cd $(GAP_HANDOFF) && find . -type f ! -name MANIFEST.md5 | sort | xargs md5sum > MANIFEST.md5
	@echo "release 1.3 hand-off set in $(GAP_HANDOFF):"; cat $(GAP_HANDOFF)/MANIFEST.md5
