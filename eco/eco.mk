# Release 1.1: the DAC data format select as a functional ECO on the routed
# top of release 1.0
#
# The released RTL, bench and model stay as they are. The patches below are
# applied to a copy of them in $(ECO_TREE), which is synthesized, and the
# changed cones are copied into the routed top by a scripted stage. The
# partitions and their views stay those of release 1.0.

include tools/synth.mk
include flow/flow.mk

ECO_PATCHES = eco/dac_format_rtl.patch eco/dac_format_model.patch eco/dac_format_bench.patch
ECO_SOURCES = Makefile rtl tb model tests tools flow scripts constraints
ECO_TREE = $(BUILD)/eco/tree
ECO_NETLIST = $(BUILD)/eco/synth/ssbtx/synth.v
ECO_WORK = $(abspath $(BUILD)/eco/flow)
ECO_RESULTS = $(ECO_WORK)/results/asap7/ssbtx/base
ECO_REPORTS = $(ECO_WORK)/eco
ECO_LIBS = $(foreach family,AO OA SIMPLE INVBUF,$(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))

ORFS_eco = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(ECO_WORK) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST)) SDC_FILE=$(abspath $(top_SDC))

.PHONY: eco-tree eco-plan eco-route eco-final eco-layout

# The patched tree is written beside and synchronized by content, so that
# files the patches don't change keep their dates.
eco-tree:
	rm -rf $(ECO_TREE).new
	mkdir -p $(ECO_TREE).new $(ECO_TREE)
	cp -r $(ECO_SOURCES) $(ECO_TREE).new/
	for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_TREE).new < $$patch || exit 1; \
	done
	find $(ECO_TREE).new -name '*.orig' -delete
	rsync -r --checksum --delete --exclude /build $(ECO_TREE).new/ $(ECO_TREE)/
	rm -rf $(ECO_TREE).new

# The plan: the changed registers, the cones to copy and the edits
eco-plan: $(ECO_NETLIST)
	mkdir -p $(ECO_REPORTS)
	python3 scripts/eco_patch.py --old $(TOP_NETLIST) --new $(ECO_NETLIST) \
	  --routed $(top_WORK)/route.v --def $(top_WORK)/route.def \
	  --lef $(top_LEFS) --liberty $(ECO_LIBS) \
	  --near eco/dac_format.near --tcl $(ECO_REPORTS)/edits.tcl --record $(ECO_REPORTS)/plan.json

# The routed top of the release is the start; the stage writes the routed
# database of the ECO, and the flow's last stage extracts it and streams the
# GDS with the partitions merged in.
# Each stage runs again only when the content of its inputs changed.
ECO_ROUTE_INPUTS = $(top_RESULTS)/5_route.odb $(top_RESULTS)/5_route.sdc $(ECO_REPORTS)/edits.tcl \
  eco/eco_top.tcl flow/top/config.mk

eco-route: eco-plan
	mkdir -p $(ECO_RESULTS) $(ECO_WORK)/logs/asap7/ssbtx/base
	cat $(ECO_ROUTE_INPUTS) | md5sum > $(ECO_RESULTS)/route_inputs.new
	if ! cmp -s $(ECO_RESULTS)/route_inputs.new $(ECO_RESULTS)/route_inputs.md5 || [ ! -f $(ECO_RESULTS)/5_route.odb ]; then \
	  rm -f $(ECO_RESULTS)/route_inputs.md5 $(ECO_RESULTS)/5_route.* $(ECO_RESULTS)/6_*; \
	  cp $(top_RESULTS)/5_route.odb $(ECO_RESULTS)/5_eco_start.odb; \
	  cp $(top_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_eco_start.sdc; \
	  $(ORFS_eco) run RUN_SCRIPT=$(abspath eco/eco_top.tcl) RUN_LOG_NAME_STEM=eco \
	    ECO_EDITS=$(ECO_REPORTS)/edits.tcl ECO_REPORTS=$(ECO_REPORTS) \
	    > $(ECO_REPORTS)/eco.log 2>&1 \
	    || { tail -30 $(ECO_REPORTS)/eco.log; exit 1; }; \
	  mv $(ECO_RESULTS)/route_inputs.new $(ECO_RESULTS)/route_inputs.md5; \
	fi
	grep '^ECO' $(ECO_REPORTS)/eco.log

eco-final:
	if [ ! -f $(ECO_RESULTS)/6_final.odb -o ! -f $(ECO_RESULTS)/6_final.gds ]; then \
	  $(ORFS_eco) do-finish do-gds || exit 1; \
	fi
	$(call UPDATE,$(ECO_RESULTS)/6_final.def,$(ECO_WORK)/final.def)
	$(call UPDATE_GDS,$(ECO_RESULTS)/6_final.gds,$(ECO_WORK)/final.gds)
	$(call UPDATE,$(ECO_RESULTS)/6_final.v,$(ECO_WORK)/final.v)

eco-layout: eco-route
	$(MAKE) -f eco/eco.mk eco-final

# The own checks of the targets that sign-off doesn't measure, on the ECO's
# layout: those of the release top (channels, trunk, clock skew and the
# aclk to clk balance at both corners, flat timing with the partitions,
# bump sources) with their bad cases, the floorplan and scan rules, and the
# SLVT share.
ECO_TOP = top_WORK=$(ECO_WORK) top_RESULTS=$(ECO_RESULTS) CLOCK_SLEW_SIGNOFF_top=$(BUILD)/signoff/ssbtx_format

.PHONY: eco-checks eco-model-test
eco-checks:
	$(MAKE) -f flow/flow.mk top-checks test-top-checks $(ECO_TOP)
	$(CHECK_FLOORPLAN) --level top --def $(ECO_WORK)/final.def --config flow/top/config.mk --lef $(top_LEFS) \
	  --pending tb/pending
	python3 scripts/check_vt_mix.py $(ECO_WORK)/final.def

eco-model-test:
	cd $(ECO_TREE) && python3 -m pytest -q model/test_model.py

# DRC on two further draws of windows besides the sign-off run's, and the
# tiles that hold the ECO's cells with those of them that were checked
SIGNOFF ?= signoff
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
ECO_SIGNOFF = $(BUILD)/signoff/ssbtx_format

.PHONY: eco-drc-draws
eco-drc-draws:
	mkdir -p $(BUILD)/eco
	$(SIGNOFF) run signoff/ssbtx_format.toml --only drc --seed 2 --out $(ECO_SIGNOFF)_drc2 > $(BUILD)/eco/drc2.log 2>&1 & \
	$(SIGNOFF) run signoff/ssbtx_format.toml --only drc --seed 3 --out $(ECO_SIGNOFF)_drc3 > $(BUILD)/eco/drc3.log 2>&1; \
	second=$$?; wait $$!; first=$$?; tail -3 $(BUILD)/eco/drc2.log $(BUILD)/eco/drc3.log; test $$first -eq 0 -a $$second -eq 0
	$(KLAYOUT_PYTHON) scripts/drc_windows.py $(ECO_SIGNOFF) $(ECO_SIGNOFF)_drc2 $(ECO_SIGNOFF)_drc3 \
	  --new-cells $(ECO_WORK)/final.def $(top_WORK)/final.def > $(BUILD)/eco/drc_windows.txt \
	  || { cat $(BUILD)/eco/drc_windows.txt; exit 1; }
	cat $(BUILD)/eco/drc_windows.txt

# Hand-off set of release 1.1: the top from the ECO's database, with views
# written as the release's are (one session a corner, from the constraints
# without set_driving_cell and without the flow's multicycle paths on the
# scan ports), and the partition of release 1.0 as it is
ECO_HANDOFF = $(BUILD)/handoff

.PHONY: eco-views eco-handoff
eco-views:
	sed -e ':join' -e '/\\$$/{N; s/\\\n//; b join}' $(ECO_RESULTS)/6_final.sdc \
	  | grep -v -e '^set_driving_cell' -e '^set_multicycle_path' > $(ECO_RESULTS)/6_final_views.sdc
	for corner in slow typical fast; do \
	  $(ORFS_eco) run RUN_SCRIPT=$(abspath flow/scripts/final_views.tcl) RUN_LOG_NAME_STEM=final_views_$$corner CORNERS=$$corner \
	    > $(ECO_WORK)/final_views_$$corner.log 2>&1 || { tail -20 $(ECO_WORK)/final_views_$$corner.log; exit 1; }; \
	done

eco-handoff: eco-views
	$(MAKE) -f flow/flow.mk check-trunk-part
	$(MAKE) -f flow/flow.mk check-trunk-top $(ECO_TOP)
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)/model $(ECO_HANDOFF)/rtl
	for level in part top; do \
	  case $$level in part) design=ssbtx_part; results=$(part_RESULTS); work=$(part_WORK); checks=$(PART_CHECKS);; \
	    top) design=ssbtx; results=$(ECO_RESULTS); work=$(ECO_WORK); checks=$(ECO_WORK)/checks;; esac; \
	  cp $$results/6_final.odb $(ECO_HANDOFF)/$$design.odb; \
	  cp $$work/final.def $(ECO_HANDOFF)/$$design.def; \
	  cp $$work/final.gds $(ECO_HANDOFF)/$$design.gds; \
	  cp $$work/final.v $(ECO_HANDOFF)/$$design.v; \
	  cp $$results/6_final.spef $(ECO_HANDOFF)/$$design.spef; \
	  cp $$results/final/$$design.lef $(ECO_HANDOFF)/; \
	  for corner in slow typical fast; do cp $$results/final/$${design}_$$corner.lib $(ECO_HANDOFF)/; done; \
	  for mode in func shift; do cp constraints/$${design}_$$mode.sdc $(ECO_HANDOFF)/; done; \
	  cp $$checks/trunk.txt $(ECO_HANDOFF)/$${design}_trunk.txt; \
	done
	cp constraints/ssbtx_speed.sdc constraints/ssbtx_grade.sdc scripts/grade.tcl $(ECO_HANDOFF)/
	cp $(ECO_TREE)/model/ssbtx_model.py $(ECO_HANDOFF)/model/
	cp $(ECO_TREE)/rtl/ssbtx_pkg.sv $(ECO_HANDOFF)/rtl/
	cd $(ECO_HANDOFF) && find . -type f ! -name MANIFEST.md5 | sort | xargs md5sum > MANIFEST.md5
	@echo "release 1.1 hand-off set in $(ECO_HANDOFF):"; cat $(ECO_HANDOFF)/MANIFEST.md5
