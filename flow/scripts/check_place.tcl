# Placed design against the flow's hard rules: every endpoint constrained,
# every constraint matching, every macro legal, every supply pin connected

# The flow's own SDC, not the copy that the flow wrote back with every
# name already resolved
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
puts "CHECK reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Unconstrained endpoints and unclocked registers
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks

# Macros
set block [ord::get_db_block]
set die [$block getDieArea]
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    puts "CHECK FAIL macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "CHECK FAIL macro [$inst getName] lies outside the die"
  }
}
puts "CHECK macros $macros"
check_placement -verbose

# Supply pins
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 20} {
          puts "CHECK FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
      }
    }
  }
}
puts "CHECK unconnected supply pins $open"
