source flow/settings.tcl
set_thread_count $thread_count

read_db $design_dir/2_1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE AND TIE
set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL"} {
  error "no scan_en port"
}
set scan_en_net [$scan_en_term getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en_net
}

# Scan inputs are held on the ground net until the chains are stitched after
# the first global placement, so that the placer sees no shift paths yet.
set ground_net [$block findNet VSS]
if {$ground_net eq "NULL"} {
  set ground_net [odb::dbNet_create $block VSS]
  $ground_net setSpecial
  $ground_net setSigType GROUND
}

# SWAP
# The scan flop has two more pins, so the old instance is rebuilt under its
# own name rather than swapped in place.
set swapped [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF\w+?)_ASAP7_75t_(\w+)$} $master_name -> flop vt]} {
    continue
  }
  if {![dict exists $scan_master_map $flop]} {
    dict incr kept $master_name
    continue
  }
  set scan_master [$db findMaster [dict get $scan_master_map $flop]_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan master for $master_name"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  [$scan_inst findITerm SI] connect $ground_net
  $scan_inst setDoNotTouch $dont_touch
  dict incr swapped "$master_name -> [$scan_master getName]"
}

# REPORT
set total 0
dict for {pair count} $swapped {
  puts [format "swapped %6d  %s" $count $pair]
  incr total $count
}
puts "swapped $total flops"
dict for {master_name count} $kept {
  puts [format "kept    %6d  %s (no scan twin)" $count $master_name]
}

write_db $design_dir/2_2_scan_swap.odb
