# Place and route tool of the layout flow; OpenROAD-flow-scripts runs it in place of openroad
export OPENROAD_EXE = /usr/local/bin/laypnr
PNR = $(OPENROAD_EXE) -no_init -threads $(FLOW_CORES) -exit

# The router's check of a whole routed DEF: $(1) DEF, $(2) LEFs, $(3) log.
# It passes only on the router's count of no violation.
ROUTE_CHECK = CHECK_THREADS=$(FLOW_CORES) CHECK_LEFS="$(2)" CHECK_DEF=$(1) CHECK_REPORT=$(3).rpt \
  $(PNR) tools/route_check.tcl > $(3) 2>&1 && grep -q '^\[INFO DRT-0199\]   Number of violations = 0\.$$' $(3)

# The router's count of violations in the log of such a check: $(1) log
ROUTE_VIOLATIONS = grep 'Number of violations' $(1) | tail -1
