# Scan flop swap, run after the floorplan
#
# The kit's scan flops have QN alone and pins beyond those of the plain flops,
# so each flop is rebuilt as its scan twin under the same name rather than
# swapped in place. The scan input stays open until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]
set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
set strangers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(S?DFF?\w+)_ASAP7_75t_(\w+)$} $master -> kind vt]} {
    continue
  }
  if {[dict exists $twins $kind]} {
    lappend flops [list $inst [dict get $twins $kind]_ASAP7_75t_$vt]
  } elseif {![string match SDF* $kind]} {
    lappend strangers "[$inst getName] ($master)"
  }
}
if {[llength $strangers]} {
  error "flops without a scan twin: [join [lrange $strangers 0 9] {, }]"
}

foreach entry $flops {
  lassign $entry inst twin
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster $twin] "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
}
puts "Swapped [llength $flops] flops to scan flops"
