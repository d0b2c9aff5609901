# Synthesis (gatesyn) and equivalence (eqcheck) rules, included by the Makefile

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SYNTH_DIR := build/synth
SYNTH_PACKAGES := rtl/ssbtx_pkg.sv rtl/ssbtx_defaults_pkg.sv
SYNTH_RTL = $(wildcard rtl/*.sv)

# levels
SYNTH_ssbtx_part_MACROS := fakeram7_64x28
SYNTH_ssbtx_part_KEEP := ssbtx_part_position
SYNTH_ssbtx_part_CLOCKS := clk
SYNTH_ssbtx_MACROS := fakeram7_256x32
SYNTH_ssbtx_BLACKBOX := ssbtx_part
SYNTH_ssbtx_CLOCKS := clk aclk

# Netlists of the flow's placement, for the second equivalence job.
PLACED_ssbtx_part ?=
PLACED_ssbtx ?=

.PHONY: synth synth-part synth-top equiv-part equiv-top equiv-part-placed equiv-top-placed

synth: synth-part synth-top
synth-part: $(SYNTH_DIR)/ssbtx_part/synth.v
synth-top: $(SYNTH_DIR)/ssbtx/synth.v

# The partition goes first, and the two runs never overlap, so that
# synthesis holds at most four threads.
$(SYNTH_DIR)/ssbtx/synth.v: | $(SYNTH_DIR)/ssbtx_part/synth.v

$(SYNTH_DIR)/%/synth.v: $(SYNTH_RTL) constraints/%_flow.sdc constraints/%_func.sdc constraints/ssbtx_speed.sdc constraints/ssbtx_grade.sdc tools/synth.tcl
	rm -rf $(@D)/stages $(@D)/synth.v $(@D)/ref.v $(@D)/counts.txt
	mkdir -p $(@D)
	$(GATESYN) --run-record $(@D)/run.json tools/synth.tcl top=$* out=$(@D) \
	  sdc=constraints/$*_flow.sdc keep='$(SYNTH_$*_KEEP)' blackbox='$(SYNTH_$*_BLACKBOX)' \
	  macros='$(SYNTH_$*_MACROS)' $(SYNTH_PACKAGES) rtl/$*.sv > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-4]|PROOF-001' $(@D)/synth.log
	cat $(@D)/counts.txt

# eqcheck refuses inputs behind a link and in its own folder: each job
# runs in the real build folder, with its inputs copied one folder below.
define eqcheck_job
	rm -rf $(1) && mkdir -p $(1)/in
	cp -r $(if $(4),$(4),$(SYNTH_DIR))/$(2)/ref.v.boxes $(if $(4),$(4),$(SYNTH_DIR))/$(2)/stages $(1)/in/
	libraries=$$(sed "s/.*/'&'/" $(if $(4),$(4),$(SYNTH_DIR))/$(2)/liberty.txt | paste -sd, - | sed 's/,/, /g'); \
	clocks=$$(echo $(SYNTH_$(2)_CLOCKS) | sed "s/[^ ]*/'&'/g; s/ /, /g"); \
	sed -e "s|@TOP@|$(2)|g" -e "s|@LIBS@|$$libraries|" -e "s|@CLOCKS@|$$clocks|" $(3) > $(1)/job.yaml
	if [ "$(words $(SYNTH_$(2)_CLOCKS))" -gt 1 ]; then echo "control_rule: off" >> $(1)/job.yaml; fi
endef

define eqcheck_run
	cd $(1) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Verdict|diagnosis' eqcheck.out; exit $$status; }
endef

equiv-part: $(SYNTH_DIR)/ssbtx_part/synth.v tools/eqcheck/synth.yaml.in
	$(call eqcheck_job,$(realpath $(SYNTH_DIR))/ssbtx_part/eqcheck,ssbtx_part,tools/eqcheck/synth.yaml.in)
	cp $(SYNTH_DIR)/ssbtx_part/ref.v $(SYNTH_DIR)/ssbtx_part/synth.v $(SYNTH_DIR)/ssbtx_part/eqcheck/in/
	$(call eqcheck_run,$(realpath $(SYNTH_DIR))/ssbtx_part/eqcheck)

equiv-top: $(SYNTH_DIR)/ssbtx/synth.v tools/eqcheck/synth.yaml.in
	$(call eqcheck_job,$(realpath $(SYNTH_DIR))/ssbtx/eqcheck,ssbtx,tools/eqcheck/synth.yaml.in)
	cp $(SYNTH_DIR)/ssbtx/ref.v $(SYNTH_DIR)/ssbtx/synth.v $(SYNTH_DIR)/ssbtx/eqcheck/in/
	$(call eqcheck_run,$(realpath $(SYNTH_DIR))/ssbtx/eqcheck)

# The placed netlist carries the scan chains: scan_out leaves both designs
# and the job holds scan_en at 0.
define eqcheck_placed
	@test -n "$(PLACED_$(1))" || { echo "eqcheck: set PLACED_$(1) to the placed netlist"; exit 1; }
	$(call eqcheck_job,$(realpath $(SYNTH_DIR))/$(1)/eqcheck_placed,$(1),tools/eqcheck/placed.yaml.in)
	$(GATESYN) ref --top $(1) $$(sed 's/^/--lib /' $(SYNTH_DIR)/$(1)/liberty.txt) -y rtl \
	  $(foreach box,$(SYNTH_$(1)_BLACKBOX),--blackbox $(box)) --remove-port scan_out \
	  --findings $(SYNTH_DIR)/$(1)/eqcheck_placed/in/ref.findings \
	  -o $(SYNTH_DIR)/$(1)/eqcheck_placed/in/ref.v $(SYNTH_PACKAGES) rtl/$(1).sv
	tclsh tools/eqcheck/drop_ports.tcl $(1) $(PLACED_$(1)) $(SYNTH_DIR)/$(1)/eqcheck_placed/in/placed.v scan_out
	$(call eqcheck_run,$(realpath $(SYNTH_DIR))/$(1)/eqcheck_placed)
endef

equiv-part-placed: $(SYNTH_DIR)/ssbtx_part/synth.v tools/eqcheck/placed.yaml.in tools/eqcheck/drop_ports.tcl
	$(call eqcheck_placed,ssbtx_part)

equiv-top-placed: $(SYNTH_DIR)/ssbtx/synth.v tools/eqcheck/placed.yaml.in tools/eqcheck/drop_ports.tcl
	$(call eqcheck_placed,ssbtx)

# Release 1.1: the patched RTL of the ECO, from the copy of the tree that
# eco/eco.mk writes
ECO_TREE ?= build/eco/tree
ECO_SYNTH_DIR := build/eco/synth
ECO_RTL = $(wildcard $(ECO_TREE)/rtl/*.sv)

.PHONY: eco-synth equiv-eco
eco-synth: $(ECO_SYNTH_DIR)/ssbtx/synth.v

$(ECO_SYNTH_DIR)/ssbtx/synth.v: $(ECO_RTL) constraints/ssbtx_flow.sdc constraints/ssbtx_func.sdc constraints/ssbtx_speed.sdc constraints/ssbtx_grade.sdc tools/synth.tcl
	@test -n "$(ECO_RTL)" || { echo "no patched RTL in $(ECO_TREE): make -f eco/eco.mk eco-tree first"; exit 1; }
	rm -rf $(@D)/stages $(@D)/synth.v $(@D)/ref.v $(@D)/counts.txt
	mkdir -p $(@D)
	$(GATESYN) --run-record $(@D)/run.json tools/synth.tcl top=ssbtx out=$(@D) rtl=$(ECO_TREE)/rtl \
	  sdc=constraints/ssbtx_flow.sdc keep='$(SYNTH_ssbtx_KEEP)' blackbox='$(SYNTH_ssbtx_BLACKBOX)' \
	  macros='$(SYNTH_ssbtx_MACROS)' $(addprefix $(ECO_TREE)/,$(SYNTH_PACKAGES)) $(ECO_TREE)/rtl/ssbtx.sv \
	  > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-4]|PROOF-001' $(@D)/synth.log
	cat $(@D)/counts.txt

equiv-eco: $(ECO_SYNTH_DIR)/ssbtx/synth.v tools/eqcheck/synth.yaml.in
	$(call eqcheck_job,$(realpath $(ECO_SYNTH_DIR))/ssbtx/eqcheck,ssbtx,tools/eqcheck/synth.yaml.in,$(ECO_SYNTH_DIR))
	cp $(ECO_SYNTH_DIR)/ssbtx/ref.v $(ECO_SYNTH_DIR)/ssbtx/synth.v $(ECO_SYNTH_DIR)/ssbtx/eqcheck/in/
	$(call eqcheck_run,$(realpath $(ECO_SYNTH_DIR))/ssbtx/eqcheck)

# 1100 MHz grade: release 1.1's RTL, that is the released partition and
# the patched top of build/eco/tree, with the grade's constraints. G1100_RTL
# names the folder of the partition's RTL.
G1100_SYNTH_DIR := build/g1100/synth
G1100_RTL ?= rtl
G1100_PART_RTL = $(wildcard $(G1100_RTL)/*.sv)
G1100_SDC = constraints/ssbtx_speed.sdc constraints/ssbtx_grade.sdc

.PHONY: synth-1100 synth-part-1100 synth-top-1100 equiv-part-1100 equiv-top-1100
synth-1100: synth-part-1100 synth-top-1100
synth-part-1100: $(G1100_SYNTH_DIR)/ssbtx_part/synth.v
synth-top-1100: $(G1100_SYNTH_DIR)/ssbtx/synth.v

$(G1100_SYNTH_DIR)/ssbtx/synth.v: | $(G1100_SYNTH_DIR)/ssbtx_part/synth.v

$(G1100_SYNTH_DIR)/ssbtx_part/synth.v: $(G1100_PART_RTL) constraints/ssbtx_part_1100_flow.sdc constraints/ssbtx_part_flow.sdc \
    constraints/ssbtx_part_func.sdc $(G1100_SDC) tools/synth.tcl
	rm -rf $(@D)/stages $(@D)/synth.v $(@D)/ref.v $(@D)/counts.txt
	mkdir -p $(@D)
	$(GATESYN) --run-record $(@D)/run.json tools/synth.tcl top=ssbtx_part out=$(@D) rtl=$(G1100_RTL) \
	  sdc=constraints/ssbtx_part_1100_flow.sdc keep='$(SYNTH_ssbtx_part_KEEP)' macros='$(SYNTH_ssbtx_part_MACROS)' \
	  $(addprefix $(G1100_RTL)/,$(notdir $(SYNTH_PACKAGES))) $(G1100_RTL)/ssbtx_part.sv \
	  > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-4]|PROOF-001' $(@D)/synth.log
	cat $(@D)/counts.txt

$(G1100_SYNTH_DIR)/ssbtx/synth.v: $(ECO_RTL) constraints/ssbtx_1100_flow.sdc constraints/ssbtx_flow.sdc \
    constraints/ssbtx_func.sdc $(G1100_SDC) tools/synth.tcl
	@test -n "$(ECO_RTL)" || { echo "no patched RTL in $(ECO_TREE): make -f eco/eco.mk eco-tree first"; exit 1; }
	rm -rf $(@D)/stages $(@D)/synth.v $(@D)/ref.v $(@D)/counts.txt
	mkdir -p $(@D)
	$(GATESYN) --run-record $(@D)/run.json tools/synth.tcl top=ssbtx out=$(@D) rtl=$(ECO_TREE)/rtl \
	  sdc=constraints/ssbtx_1100_flow.sdc keep='$(SYNTH_ssbtx_KEEP)' blackbox='$(SYNTH_ssbtx_BLACKBOX)' \
	  macros='$(SYNTH_ssbtx_MACROS)' $(addprefix $(ECO_TREE)/,$(SYNTH_PACKAGES)) $(ECO_TREE)/rtl/ssbtx.sv \
	  > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-4]|PROOF-001' $(@D)/synth.log
	cat $(@D)/counts.txt

equiv-part-1100: $(G1100_SYNTH_DIR)/ssbtx_part/synth.v tools/eqcheck/synth.yaml.in
	$(call eqcheck_job,$(realpath $(G1100_SYNTH_DIR))/ssbtx_part/eqcheck,ssbtx_part,tools/eqcheck/synth.yaml.in,$(G1100_SYNTH_DIR))
	cp $(G1100_SYNTH_DIR)/ssbtx_part/ref.v $(G1100_SYNTH_DIR)/ssbtx_part/synth.v $(G1100_SYNTH_DIR)/ssbtx_part/eqcheck/in/
	$(call eqcheck_run,$(realpath $(G1100_SYNTH_DIR))/ssbtx_part/eqcheck)

equiv-top-1100: $(G1100_SYNTH_DIR)/ssbtx/synth.v tools/eqcheck/synth.yaml.in
	$(call eqcheck_job,$(realpath $(G1100_SYNTH_DIR))/ssbtx/eqcheck,ssbtx,tools/eqcheck/synth.yaml.in,$(G1100_SYNTH_DIR))
	cp $(G1100_SYNTH_DIR)/ssbtx/ref.v $(G1100_SYNTH_DIR)/ssbtx/synth.v $(G1100_SYNTH_DIR)/ssbtx/eqcheck/in/
	$(call eqcheck_run,$(realpath $(G1100_SYNTH_DIR))/ssbtx/eqcheck)

# Release 1.3: the grade's top with STATUS.SYM_GAP, from the copy of the
# tree that eco/sym_gap.mk writes, synthesized as the grade's top is
GAP_TREE ?= build/gap/tree
GAP_SYNTH_DIR := build/gap/synth
GAP_RTL = $(wildcard $(GAP_TREE)/rtl/*.sv)

.PHONY: gap-synth equiv-gap
gap-synth: $(GAP_SYNTH_DIR)/ssbtx/synth.v

$(GAP_SYNTH_DIR)/ssbtx/synth.v: $(GAP_RTL) constraints/ssbtx_1100_flow.sdc constraints/ssbtx_flow.sdc \
    constraints/ssbtx_func.sdc $(G1100_SDC) tools/synth.tcl
	@test -n "$(GAP_RTL)" || { echo "no patched RTL in $(GAP_TREE): make -f eco/sym_gap.mk gap-tree first"; exit 1; }
	rm -rf $(@D)/stages $(@D)/synth.v $(@D)/ref.v $(@D)/counts.txt
	mkdir -p $(@D)
	$(GATESYN) --run-record $(@D)/run.json tools/synth.tcl top=ssbtx out=$(@D) rtl=$(GAP_TREE)/rtl \
	  sdc=constraints/ssbtx_1100_flow.sdc keep='$(SYNTH_ssbtx_KEEP)' blackbox='$(SYNTH_ssbtx_BLACKBOX)' \
	  macros='$(SYNTH_ssbtx_MACROS)' $(addprefix $(GAP_TREE)/,$(SYNTH_PACKAGES)) $(GAP_TREE)/rtl/ssbtx.sv \
	  > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-4]|PROOF-001' $(@D)/synth.log
	cat $(@D)/counts.txt

equiv-gap: $(GAP_SYNTH_DIR)/ssbtx/synth.v tools/eqcheck/synth.yaml.in
	$(call eqcheck_job,$(realpath $(GAP_SYNTH_DIR))/ssbtx/eqcheck,ssbtx,tools/eqcheck/synth.yaml.in,$(GAP_SYNTH_DIR))
	cp $(GAP_SYNTH_DIR)/ssbtx/ref.v $(GAP_SYNTH_DIR)/ssbtx/synth.v $(GAP_SYNTH_DIR)/ssbtx/eqcheck/in/
	$(call eqcheck_run,$(realpath $(GAP_SYNTH_DIR))/ssbtx/eqcheck)
