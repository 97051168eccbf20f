# Scan flop replacement
# OpenROAD's own scan_replace crashes on this kit once the power grid exists, and
# swapMaster refuses masters with more pins, so each flop is rebuilt under its own name.
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set unswapped {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    if {[[$inst getMaster] isSequential]} {
      dict incr unswapped $master_name
    }
    continue
  }

  # Keep the name, location and connections
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}__plain"
  set scan_master [$db findMaster [dict get $scan_twin $master_name]]
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

puts "scan: $swapped flops swapped to scan flops"
dict for {master_name count} $unswapped {
  puts "scan: $count $master_name left as they are"
}
