# Scan shift and four-state reset simulations, included by the Makefile

BUILD ?= build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

include tools/sim.mk

CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RTL_PACKAGES = rtl/ssbtx_pkg.sv rtl/ssbtx_defaults_pkg.sv

.PHONY: scan-sim scan-sim-part scan-sim-top scan-sim-test reset-sim reset-sim-test

# Scan shift simulation
# Each level's stitched netlist from placement (CI), or the routed netlists
# with their clock trees, hold buffers and scan output drivers (make
# signoff, through PART_PLACED and TOP_PLACED). The top's run puts the
# partition's netlist into each partition instance, so that it flushes
# every chain of the block.
SCAN_DIR = $(BUILD)/tests/scan
SCAN_BENCH = tests/scan/scan_flush.sv tests/scan/scan_en_check.sv
PART_PLACED ?= $(BUILD)/flow/ssbtx_part/placed.v
TOP_PLACED ?= $(BUILD)/flow/ssbtx/placed.v

# $(1) run folder, $(2) bench, $(3) netlists and SRAM models
define SCAN_PREPARE
mkdir -p $(1)
$(PYTHON) scripts/cell_models.py --models $(CELL_MODELS) --output $(1)/cells.v $(filter-out tb/models/%,$(3))
printf '%s\n' $(1)/cells.v rtl/ssbtx_pkg.sv $(3) $(SCAN_BENCH) tests/scan/$(2).sv > $(1)/files.f
endef

scan-sim: scan-sim-part scan-sim-top

scan-sim-part: $(PART_PLACED) $(SCAN_BENCH) tests/scan/scan_part_tb.sv scripts/cell_models.py
	$(call SCAN_PREPARE,$(SCAN_DIR)/part,scan_part_tb,tb/models/fakeram7_64x28.sv $(PART_PLACED))
	$(call SIM_RUN,$(SCAN_DIR)/part/files.f,scan_part_tb,$(SCAN_DIR)/part/sim.log,$(SIM_GATE_OPTIONS)) \
	  || { tail -n 20 $(SCAN_DIR)/part/sim.log; exit 1; }
	grep '^SCAN' $(SCAN_DIR)/part/sim.log
	grep -q '^SCAN PASS' $(SCAN_DIR)/part/sim.log

scan-sim-top: $(PART_PLACED) $(TOP_PLACED) $(SCAN_BENCH) tests/scan/scan_top_tb.sv scripts/cell_models.py
	$(call SCAN_PREPARE,$(SCAN_DIR)/top,scan_top_tb,tb/models/fakeram7_64x28.sv tb/models/fakeram7_256x32.sv \
	  $(PART_PLACED) $(TOP_PLACED))
	$(call SIM_RUN,$(SCAN_DIR)/top/files.f,scan_top_tb,$(SCAN_DIR)/top/sim.log,$(SIM_GATE_OPTIONS)) \
	  || { tail -n 20 $(SCAN_DIR)/top/sim.log; exit 1; }
	grep '^SCAN' $(SCAN_DIR)/top/sim.log
	grep -q '^SCAN PASS' $(SCAN_DIR)/top/sim.log

# Bad cases: the partition with one scan input cut must fail on exactly
# one chain, and a scan_en that changes 2 ns after the shift edge, well
# past its input budget, must fail the bench's assertion.
scan-sim-test: $(PART_PLACED) $(SCAN_BENCH) tests/scan/scan_part_tb.sv tests/scan/cut_chain.py scripts/cell_models.py
	mkdir -p $(SCAN_DIR)/cut
	$(PYTHON) tests/scan/cut_chain.py $(PART_PLACED) $(SCAN_DIR)/cut/placed.v
	$(call SCAN_PREPARE,$(SCAN_DIR)/cut,scan_part_tb,tb/models/fakeram7_64x28.sv $(SCAN_DIR)/cut/placed.v)
	! $(call SIM_RUN,$(SCAN_DIR)/cut/files.f,scan_part_tb,$(SCAN_DIR)/cut/sim.log,$(SIM_GATE_OPTIONS))
	grep '^SCAN FAIL' $(SCAN_DIR)/cut/sim.log
	test "$$(grep -c 'does not come out' $(SCAN_DIR)/cut/sim.log)" -eq 1
	grep 'no data out' $(SCAN_DIR)/cut/sim.log
	$(call SCAN_PREPARE,$(SCAN_DIR)/late,scan_part_tb,tb/models/fakeram7_64x28.sv $(PART_PLACED))
	! $(call SIM_RUN,$(SCAN_DIR)/late/files.f,scan_part_tb,$(SCAN_DIR)/late/sim.log,$(SIM_GATE_OPTIONS) +scan_en_late_ns=2)
	grep '^SCAN FAIL' $(SCAN_DIR)/late/sim.log
	grep -m 1 'scan_en: changed at .* after the last clk edge' $(SCAN_DIR)/late/sim.log

# Four-state reset simulation of the whole top's RTL
# The clock gate cell takes the kit's model, whose latch is four-state.
RESET_DIR = $(BUILD)/tests/reset
RESET_RTL = $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv))
RESET_FILES = $(RESET_DIR)/cells.v tb/models/fakeram7_64x28.sv tb/models/fakeram7_256x32.sv tests/reset/reset_tb.sv

define RESET_PREPARE
mkdir -p $(RESET_DIR)
$(PYTHON) scripts/cell_models.py --models $(CELL_MODELS) --output $(RESET_DIR)/cells.v rtl/ssbtx_clock_gate.sv
printf '%s\n' $(RESET_RTL) $(RESET_FILES) > $(RESET_DIR)/files.f
endef

reset-sim: $(RESET_RTL) tests/reset/reset_tb.sv scripts/cell_models.py
	$(RESET_PREPARE)
	$(call SIM_RUN,$(RESET_DIR)/files.f,reset_tb,$(RESET_DIR)/sim.log) || { tail -n 20 $(RESET_DIR)/sim.log; exit 1; }
	grep '^RESET' $(RESET_DIR)/sim.log
	grep -q '^RESET PASS' $(RESET_DIR)/sim.log

# Bad cases: an RTL copy whose DAC valid pipeline has no reset must leave
# dac_valid unknown, and one whose coefficient bank's clock gate ignores
# the reset must read unknown coefficients (design review R3).
reset-sim-test: $(RESET_RTL) tests/reset/reset_tb.sv tests/reset/drop_reset.py scripts/cell_models.py
	$(RESET_PREPARE)
	$(PYTHON) tests/reset/drop_reset.py --case dac_valid --list $(RESET_DIR)/files.f --out $(RESET_DIR)/dac_valid
	! $(call SIM_RUN,$(RESET_DIR)/dac_valid/files.f,reset_tb,$(RESET_DIR)/dac_valid/sim.log)
	grep '^RESET FAIL' $(RESET_DIR)/dac_valid/sim.log
	grep -m 1 'dac_valid is unknown' $(RESET_DIR)/dac_valid/sim.log
	$(PYTHON) tests/reset/drop_reset.py --case coef_gate --list $(RESET_DIR)/files.f --out $(RESET_DIR)/coef_gate
	! $(call SIM_RUN,$(RESET_DIR)/coef_gate/files.f,reset_tb,$(RESET_DIR)/coef_gate/sim.log)
	grep '^RESET FAIL' $(RESET_DIR)/coef_gate/sim.log
	grep -m 1 'COEF\[0\] of copy 0 .* after reset' $(RESET_DIR)/coef_gate/sim.log

# 1100 MHz grade
# Its routed netlists, and release 1.1's RTL in the patched tree, each run
# in a folder of the grade's own so that they never meet release 1.1's runs
.PHONY: scan-sim-1100 reset-sim-1100
scan-sim-1100:
	$(MAKE) scan-sim scan-sim-test SCAN_DIR=$(BUILD)/g1100/tests/scan \
	  PART_PLACED=$(BUILD)/g1100/flow/ssbtx_part/final.v TOP_PLACED=$(BUILD)/g1100/flow/ssbtx/final.v

reset-sim-1100:
	$(MAKE) -C $(BUILD)/eco/tree reset-sim reset-sim-test RESET_DIR=$(abspath $(BUILD))/g1100/tests/reset

# Bad case of the workload run at the operating configuration: with one
# field of one word of the correction table file changed, the run must
# fail its comparison with operating_dac.hex, so the bench is seen to take
# the table from the file that the reference model used (design review
# H1). Each run sits in a folder of its own holding a copy of tests/cases,
# the unchanged copy first, which must pass. The simulator's exit code
# does not carry the bench's verdict, so the verdict line and the
# differing words are looked for in its log.
OPERATING_BAD = $(BUILD)/tests/operating_table
.PHONY: test-operating-table
test-operating-table:
	rm -rf $(OPERATING_BAD)
	mkdir -p $(OPERATING_BAD)/good/tests/cases $(OPERATING_BAD)/bad/tests/cases
	cp tests/cases/*.hex $(OPERATING_BAD)/good/tests/cases/
	cp tests/cases/*.hex $(OPERATING_BAD)/bad/tests/cases/
	$(PYTHON) -c "import sys; p = sys.argv[1]; w = open(p).read().split(); \
	  w[21] = '%07x' % ((int(w[21], 16) & ~0x7f) | ((int(w[21], 16) + 1) & 0x7f)); \
	  open(p, 'w').write('\n'.join(w) + '\n')" $(OPERATING_BAD)/bad/tests/cases/operating_corr.hex
	! cmp -s tests/cases/operating_corr.hex $(OPERATING_BAD)/bad/tests/cases/operating_corr.hex
	$(PYTHON) scripts/cell_models.py --models $(CELL_MODELS) --output $(OPERATING_BAD)/cells.v rtl/ssbtx_clock_gate.sv
	$(PYTHON) -c "import json, os, sys; d = json.load(open('designs/ssbtx.json')); \
	  print('\n'.join(os.path.abspath(f) for f in ['$(OPERATING_BAD)/cells.v'] + d['files'] + d['bench']['files']))" \
	  > $(OPERATING_BAD)/files.f
	cd $(OPERATING_BAD)/good && { $(call SIM_RUN,../files.f,ssbtx_tb,sim.log,+test=workload +period_ns=1) || true; }
	grep 'reference words compared' $(OPERATING_BAD)/good/sim.log
	grep -q '^BENCH PASS' $(OPERATING_BAD)/good/sim.log
	cd $(OPERATING_BAD)/bad && { $(call SIM_RUN,../files.f,ssbtx_tb,sim.log,+test=workload +period_ns=1) || true; }
	grep -m 4 'workload word' $(OPERATING_BAD)/bad/sim.log
	grep -q '^BENCH FAIL' $(OPERATING_BAD)/bad/sim.log
	grep -q 'reference words compared, [1-9][0-9]* differ' $(OPERATING_BAD)/bad/sim.log

# Bad case of the SLVERR read data (interface page, AXI4-Lite slave: every
# read that ends with SLVERR returns 0): a copy of the RTL whose slave
# zeroes the read data on the finishing edge's core reset alone, as
# release 1.5 did, must fail the bench's core reset run. There a read whose
# handshake is the last aclk edge that sees the core reset finishes with
# SLVERR at an edge that no longer does, after a read of ID or PARAMS has
# left nonzero data in the core's answer register. The simulator's exit
# code does not carry the bench's verdict, so the lines are looked for in
# its log, and the run of the unchanged RTL must pass.
SLVERR_BAD = $(BUILD)/tests/slverr_data
.PHONY: test-slverr-data
test-slverr-data:
	rm -rf $(SLVERR_BAD)
	mkdir -p $(SLVERR_BAD)/good $(SLVERR_BAD)/bad/rtl
	cp -r tests $(SLVERR_BAD)/good/
	cp -r tests $(SLVERR_BAD)/bad/
	cp rtl/*.sv $(SLVERR_BAD)/bad/rtl/
	sed -i 's/s_axi_rdata <= err ? 32.d0 : core_rdata;/s_axi_rdata <= core_rst ? 32'"'"'d0 : core_rdata;/' \
	  $(SLVERR_BAD)/bad/rtl/ssbtx_axi_slave.sv
	! cmp -s rtl/ssbtx_axi_slave.sv $(SLVERR_BAD)/bad/rtl/ssbtx_axi_slave.sv
	$(PYTHON) scripts/cell_models.py --models $(CELL_MODELS) --output $(SLVERR_BAD)/cells.v rtl/ssbtx_clock_gate.sv
	$(PYTHON) -c "import json, os; d = json.load(open('designs/ssbtx.json')); \
	  print('\n'.join(os.path.abspath(f) for f in ['$(SLVERR_BAD)/cells.v'] + d['files'] + d['bench']['files']))" \
	  > $(SLVERR_BAD)/good/files.f
	sed 's|^$(abspath rtl)/|$(abspath $(SLVERR_BAD))/bad/rtl/|' $(SLVERR_BAD)/good/files.f > $(SLVERR_BAD)/bad/files.f
	grep -q '/bad/rtl/ssbtx_axi_slave.sv$$' $(SLVERR_BAD)/bad/files.f
	cd $(SLVERR_BAD)/good && { $(call SIM_RUN,files.f,ssbtx_tb,sim.log,+test=reset_core +period_ns=1) || true; }
	grep 'last aclk edge' $(SLVERR_BAD)/good/sim.log
	grep -q '^BENCH PASS' $(SLVERR_BAD)/good/sim.log
	cd $(SLVERR_BAD)/bad && { $(call SIM_RUN,files.f,ssbtx_tb,sim.log,+test=reset_core +period_ns=1) || true; }
	grep -m 4 'ended with SLVERR and returned' $(SLVERR_BAD)/bad/sim.log
	grep -q '^BENCH FAIL' $(SLVERR_BAD)/bad/sim.log

# Bad case of the SLVERR code at the response edge (interface page, AXI4-Lite
# slave: a core reset ends an access with SLVERR exactly when it is in
# effect at an aclk edge from the handshake to the edge after which the
# response valid rises): a copy of the RTL whose slave lets the core's
# answer win over a core reset sampled at the same edge must fail the
# bench's core reset run with an access that got OKAY where the reset was
# in effect at its response edge alone ("core reset 1"), and the run of
# the unchanged RTL must pass.
SLVERR_EDGE_BAD = $(BUILD)/tests/slverr_edge
.PHONY: test-slverr-edge
test-slverr-edge:
	rm -rf $(SLVERR_EDGE_BAD)
	mkdir -p $(SLVERR_EDGE_BAD)/good $(SLVERR_EDGE_BAD)/bad/rtl
	cp -r tests $(SLVERR_EDGE_BAD)/good/
	cp -r tests $(SLVERR_EDGE_BAD)/bad/
	cp rtl/*.sv $(SLVERR_EDGE_BAD)/bad/rtl/
	sed -i 's/assign err = hs_rst | core_rst | core_err;/assign err = hs_rst | (core_rst \& ~(req \& core_ack)) | core_err;/' \
	  $(SLVERR_EDGE_BAD)/bad/rtl/ssbtx_axi_slave.sv
	! cmp -s rtl/ssbtx_axi_slave.sv $(SLVERR_EDGE_BAD)/bad/rtl/ssbtx_axi_slave.sv
	$(PYTHON) scripts/cell_models.py --models $(CELL_MODELS) --output $(SLVERR_EDGE_BAD)/cells.v rtl/ssbtx_clock_gate.sv
	$(PYTHON) -c "import json, os; d = json.load(open('designs/ssbtx.json')); \
	  print('\n'.join(os.path.abspath(f) for f in ['$(SLVERR_EDGE_BAD)/cells.v'] + d['files'] + d['bench']['files']))" \
	  > $(SLVERR_EDGE_BAD)/good/files.f
	sed 's|^$(abspath rtl)/|$(abspath $(SLVERR_EDGE_BAD))/bad/rtl/|' $(SLVERR_EDGE_BAD)/good/files.f > $(SLVERR_EDGE_BAD)/bad/files.f
	grep -q '/bad/rtl/ssbtx_axi_slave.sv$$' $(SLVERR_EDGE_BAD)/bad/files.f
	cd $(SLVERR_EDGE_BAD)/good && { $(call SIM_RUN,files.f,ssbtx_tb,sim.log,+test=reset_core +period_ns=1) || true; }
	grep -q '^BENCH PASS' $(SLVERR_EDGE_BAD)/good/sim.log
	cd $(SLVERR_EDGE_BAD)/bad && { $(call SIM_RUN,files.f,ssbtx_tb,sim.log,+test=reset_core +period_ns=1) || true; }
	grep -m 4 'core reset 1): OKAY, expected SLVERR' $(SLVERR_EDGE_BAD)/bad/sim.log
	grep -q '^BENCH FAIL' $(SLVERR_EDGE_BAD)/bad/sim.log
