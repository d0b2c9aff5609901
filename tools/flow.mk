# Place and route tool of the layout flow; OpenROAD-flow-scripts runs it in place of openroad
export OPENROAD_EXE = /usr/local/bin/laypnr
PNR = $(OPENROAD_EXE) -no_init -threads $(FLOW_CORES) -exit
