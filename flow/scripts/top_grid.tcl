# ssbtx power grid, for the floorplan and for the routed top

# $mesh holds width, spacing, pitch and offset of the M8 straps, then of the
# M9 straps; $part_mesh, where it is not empty, those of M8 straps over the
# partitions alone, which pdngen then puts there in place of the core's.
proc top_grid {mesh {part_mesh {}}} {
  lassign $mesh m8_width m8_spacing m8_pitch m8_offset m9_width m9_spacing m9_pitch m9_offset

  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect

  set_voltage_domain -name CORE -power VDD -ground VSS

  # Core
  # The top's own cells get the partition's rails and M5 and M6 straps. M7
  # runs over the whole die and reaches the partitions' M6 pins, and the M8
  # and M9 mesh over it takes the supply from the bumps. The M9 pairs are
  # centred so that every column of a bump grid centred on the die lands on
  # a pair.
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # The kit's deck wants 45 nm between V6 cuts and pdngen's arrays stand
  # closer, and its M8 to M9 arrays break the GDS merge, so both get a pitch.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Partitions
  define_pdn_grid -name partitions -macro -cells ssbtx_part -halo {0.5 0.5 0.5 0.5} -voltage_domains CORE
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
  if {$part_mesh ne ""} {
    lassign $part_mesh part_width part_spacing part_pitch part_offset
    add_pdn_stripe -grid partitions -layer M8 -width $part_width -spacing $part_spacing -pitch $part_pitch -offset $part_offset
    add_pdn_connect -grid partitions -layers {M7 M8}
    add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114
  }

  # Pattern SRAMs
  # Their supply pins are M4 bars across the macro, joined by denser M5
  # straps, which start clear of the pin edge on the east.
  define_pdn_grid -name sram -macro -cells fakeram7_256x32 -halo {0.5 0.5 0.5 0.5} -voltage_domains CORE
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.5
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}
