source flow/settings.tcl
set_thread_count $thread_count

set netlist $::env(VIEWS_NETLIST)
set spef_files [dict create SS $::env(VIEWS_SPEF_SS) FF $::env(VIEWS_SPEF_FF)]

# LIBRARIES
# Tap cells have a LEF view only, so linking reports them once.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners SS FF
foreach lib $slow_libs {
  read_liberty -corner SS $lib
}
foreach lib $fast_libs {
  read_liberty -corner FF $lib
}

# NETLIST
read_verilog $netlist
link_design $design_name
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
puts "instances: $instances"

# Every instance has its supply pins on VDD and VSS when the netlist carries them.
if {[string match *.pg.v $netlist]} {
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
      error "$netlist has no net $supply"
    }
    set pins [llength [$net getITerms]]
    puts "$supply pins: $pins"
    if {$pins != $instances} {
      error "$supply reaches $pins of $instances instances"
    }
  }
}

# PARASITICS
# Nets without a load have no wire and no parasitics. Every other driver
# must be annotated at each corner.
foreach corner {SS FF} {
  puts "views: reading [dict get $spef_files $corner]"
  read_spef -corner $corner [dict get $spef_files $corner]
  puts "views: read"
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.} $report -> count names partial]} {
    error "annotation report not understood:\n$report"
  }
  set loaded 0
  foreach name [split [string trim $names] "\n"] {
    set name [string trim $name]
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || \
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      puts "unannotated driver with loads: $name"
      incr loaded
    }
  }
  puts "$corner: $count drivers without parasitics, $loaded of them with loads, $partial partly annotated"
  if {$loaded || $partial} {
    error "$corner parasitics miss nets with loads"
  }
}
