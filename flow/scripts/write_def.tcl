# DEF and netlist of a saved stage, for the tools that can't read the database
read_db $::env(DB_FILE)
write_def $::env(DEF_FILE)
write_verilog $::env(VERILOG_FILE)
