# The ECO's DEF loaded on its own, checked for antennas and saved as a database
set_thread_count $::env(ECO_THREADS)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

set block [ord::get_db_block]
puts "ECO loaded [llength [$block getInsts]] cells, [llength [$block getNets]] nets"

set violations [check_antennas -report_file $::env(ECO_WORK)/eco_antennas.rpt]
puts "ECO antenna violations $violations"

write_db $::env(ECO_ODB)
