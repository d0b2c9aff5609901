# Bad case of the spare-cell report

BUILD ?= build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

SPARES_DEF ?= $(BUILD)/g1100/flow/ssbtx_part/final.def
SPARES_LEFS ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef
SPARES_MAX_DISTANCE ?= 20
SPARES_CHECKS ?= $(dir $(SPARES_DEF))checks
CHECK_SPARES = $(PYTHON) scripts/check_spares.py --lef $(SPARES_LEFS)

.PHONY: test-check-spares

# The layout with one NAND2 resized, one NOR2 input cut from its tie net,
# and every bank near the spare closest to the die centre removed. Banks
# are removed out to 3 um beyond the limit, measured between cell origins,
# so that the sites around that spare must fail the distance. Each FAIL
# line that the edits call for must appear, and none of them may appear
# for the layout as it is.
test-check-spares: $(SPARES_DEF) scripts/check_spares.py scripts/def_reader.py
	mkdir -p $(SPARES_CHECKS)
	awk '/^UNITS /{print "UNITS", $$4} /^DIEAREA /{print "DIE", ($$3 + $$7) / 2, ($$4 + $$8) / 2} \
	  /^ *- spare_[0-9][0-9]_[a-z0-9]+ .* (FIXED|PLACED) \(/ { \
	    for (i = 1; i < NF; i++) if ($$i == "(") { print "CELL", $$2, $$(i + 1), $$(i + 2); break } }' \
	  $(SPARES_DEF) > $(SPARES_CHECKS)/spares_cells.txt
	awk -v limit=$(SPARES_MAX_DISTANCE) -v expect=$(SPARES_CHECKS)/spares_bad_case.expect ' \
	  $$1 == "UNITS" { units = $$2 } $$1 == "DIE" { cx = $$2; cy = $$3 } \
	  $$1 == "CELL" { n++; bank[n] = substr($$2, 7, 2); x[n] = $$3; y[n] = $$4; \
	    d = (x[n] > cx ? x[n] - cx : cx - x[n]) + (y[n] > cy ? y[n] - cy : cy - y[n]); \
	    if (n == 1 || d < best) { best = d; centre = n } } \
	  END { \
	    if (n == 0) { print "no spare cells in the layout" > "/dev/stderr"; exit 1 } \
	    reach = (limit + 3) * units; \
	    for (k = 1; k <= n; k++) { \
	      dx = x[k] - x[centre]; dy = y[k] - y[centre]; \
	      if ((dx < 0 ? -dx : dx) + (dy < 0 ? -dy : dy) <= reach) gone[bank[k]] = 1 } \
	    for (k = 1; k <= n; k++) if (bank[k] in gone) cells++; else kept[bank[k]] = 1; \
	    for (b = 0; b < 100; b++) { \
	      index_text = sprintf("%02d", b); \
	      if (index_text in gone) { print "remove", index_text; if (first_gone == "") first_gone = index_text } \
	      if (index_text in kept) { if (low == "") low = index_text; high = index_text } } \
	    if (low == "" || low == high) { print "too few banks left for the bad case" > "/dev/stderr"; exit 1 } \
	    print "cells", cells; print "resize spare_" low "_nand2"; print "untie spare_" high "_nor2"; \
	    print "FAIL touched spare_" low "_nand2:" > expect; print "FAIL tie spare_" high "_nor2:" > expect; \
	    print "FAIL touched bank " first_gone ":" > expect; \
	    print "FAIL distance:" > expect }' \
	  $(SPARES_CHECKS)/spares_cells.txt > $(SPARES_CHECKS)/spares_bad_case.edits
	awk 'NR == FNR { if ($$1 == "remove") gone[$$2] = 1; if ($$1 == "cells") cells = $$2; \
	    if ($$1 == "resize") resized = $$2; if ($$1 == "untie") untied = $$2; next } \
	  /^COMPONENTS / { print "COMPONENTS", $$2 - cells, ";"; next } \
	  /spare_/ { \
	    if ($$1 == "-" && / (FIXED|PLACED) \(/) { \
	      if (substr($$2, 7, 2) in gone) next; \
	      if ($$2 == resized) sub(/NAND2x1_ASAP7_75t_L/, "NAND2x2_ASAP7_75t_L") } \
	    gsub("\\( " untied " B \\)", ""); \
	    for (b in gone) gsub("\\( spare_" b "_[a-z0-9]+ [A-Z0-9]+ \\)", "") } \
	  { print }' \
	  $(SPARES_CHECKS)/spares_bad_case.edits $(SPARES_DEF) > $(SPARES_CHECKS)/spares_bad_case.def
	-$(CHECK_SPARES) --def $(SPARES_DEF) --max-distance $(SPARES_MAX_DISTANCE) > $(SPARES_CHECKS)/spares_good_case.log
	! $(CHECK_SPARES) --def $(SPARES_CHECKS)/spares_bad_case.def --max-distance $(SPARES_MAX_DISTANCE) \
	  > $(SPARES_CHECKS)/spares_bad_case.log
	grep '^FAIL' $(SPARES_CHECKS)/spares_bad_case.log
	while read -r line; do \
	  grep -q "^$$line" $(SPARES_CHECKS)/spares_bad_case.log || { echo "missing: $$line"; exit 1; }; \
	  ! grep -q "^$$line" $(SPARES_CHECKS)/spares_good_case.log || { echo "already in the layout: $$line"; exit 1; }; \
	done < $(SPARES_CHECKS)/spares_bad_case.expect
	test -s $(SPARES_CHECKS)/spares_bad_case.expect
