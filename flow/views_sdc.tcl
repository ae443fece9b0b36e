source flow/settings.tcl
set_thread_count $thread_count

set mode $::env(VIEWS_MODE)
set mode_sdc $::env(VIEWS_SDC)
set views_dir $::env(VIEWS_DIR)
set stage $::env(FINAL_STAGE)
set corners {SS FF}

# LIBRARIES AND DESIGN
define_corners {*}$corners
foreach lib $slow_libs {
  read_liberty -corner SS $lib
}
foreach lib $fast_libs {
  read_liberty -corner FF $lib
}
read_db $design_dir/$stage.odb
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1

# RECORDER
# Every SDC command that a file of the constraints folder runs is kept, with
# its objects by name, in the order of the run. Commands run by other files,
# such as the sign-off helper, are left out.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_timing_derate
  set_driving_cell set_input_transition set_load set_case_analysis set_disable_timing
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_max_transition set_max_capacitance set_max_fanout
}
set constraints_dir [file normalize [file dirname $mode_sdc]]

# A command that the recorder does not know would be lost without a word.
foreach file [glob $constraints_dir/*.sdc] {
  set channel [open $file]
  set number 0
  foreach line [split [read $channel] "\n"] {
    incr number
    if {[regexp {^\s*((?:set|create|group|remove|reset|unset)_\w+)} $line -> command] && $command ni $sdc_commands} {
      error "[file tail $file]:$number: $command is not recorded for the views"
    }
  }
  close $channel
}

namespace eval views {
  variable records {}
  variable latency {}
  variable reference {}
}

foreach command $sdc_commands {
  rename $command ::views::real_$command
  proc $command {args} [format {
    ::views::record %1$s [info frame -1] $args
    ::views::real_%1$s {*}$args
  } $command]
}

proc views::record {command frame arguments} {
  variable records
  global constraints_dir
  if {![dict exists $frame file] || [file dirname [file normalize [dict get $frame file]]] ne $constraints_dir} {
    return
  }
  lappend records [list [file normalize [dict get $frame file]] [dict get $frame line] $command $arguments]
}

# OBJECTS
# Objects come as handles that end in their kind, such as _2a_p_Port.
proc views::object_kind {value} {
  set kinds {}
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} {
      return ""
    }
    dict set kinds $kind 1
  }
  if {[dict size $kinds] != 1} {
    error "mixed or no objects in one argument: $value"
  }
  return [dict keys $kinds]
}

# A name list goes in braces, in which brackets and dollar signs are plain.
proc views::names_text {names} {
  if {[llength $names] == 1 && [regexp {^[\w./*]+$} [lindex $names 0]]} {
    return [lindex $names 0]
  }
  foreach name $names {
    if {![regexp {^[^\s{}\\]+$} $name]} {
      return [list $names]
    }
  }
  return "{[join $names]}"
}

# A whole bus is written as its pattern when the pattern finds exactly its bits.
proc views::port_text {ports} {
  set names [lmap port $ports { get_full_name $port }]
  set buses {}
  set scalars {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
      dict lappend buses $base $name
    } else {
      lappend scalars $name
    }
  }
  set patterns $scalars
  dict for {base bits} $buses {
    set matched [lmap port [get_ports -quiet "$base*"] { get_full_name $port }]
    if {[lsort $matched] eq [lsort $bits]} {
      lappend patterns "$base*"
    } else {
      lappend patterns {*}$bits
    }
  }
  return "\[get_ports [names_text $patterns]\]"
}

proc views::argument_text {value} {
  set kind [object_kind $value]
  switch -- $kind {
    "" {
      return [list $value]
    }
    Port {
      return [port_text $value]
    }
    Pin {
      return "\[get_pins [names_text [lmap item $value { get_full_name $item }]]\]"
    }
    Instance {
      return "\[get_cells [names_text [lmap item $value { get_full_name $item }]]\]"
    }
    Net {
      return "\[get_nets [names_text [lmap item $value { get_full_name $item }]]\]"
    }
    Clock {
      return "\[get_clocks [names_text [lmap item $value { get_name $item }]]\]"
    }
    LibertyCell {
      # Each corner has its own copy of a cell, so a name can come twice.
      set names {}
      foreach item $value {
        dict set names */[get_name $item] 1
      }
      return "\[get_lib_cells [names_text [dict keys $names]]\]"
    }
    default {
      error "no text for objects of kind $kind"
    }
  }
}

# PORT BUDGETS
# A budget that counts from a register's clock pin (-reference_pin) is
# written against the early or late clock arrival at that pin, as numbers
# for each corner.
proc views::budget_text {command arguments} {
  variable latency
  variable reference
  global corners
  set texts {}
  set positional {}
  set clock ""
  set reference_pin ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock {
        set clock [lindex $arguments [incr index]]
        if {[object_kind $clock] eq "Clock"} {
          set clock [get_name $clock]
        }
        lappend texts -clock $clock
      }
      -reference_pin {
        set reference_pin [lindex $arguments [incr index]]
      }
      default {
        if {[string match -* $word]} {
          lappend texts $word
        } else {
          lappend positional $word
        }
      }
    }
  }
  if {[llength $positional] != 2} {
    error "$command: expected a delay and ports, found [llength $positional] values"
  }
  lassign $positional delay ports
  if {$reference_pin eq ""} {
    return "$command [join $texts] [list $delay] [argument_text $ports]"
  }
  if {$clock eq ""} {
    error "$command: a reference pin without a clock"
  }
  if {[dict exists $reference $clock] && [dict get $reference $clock] ne [get_full_name $reference_pin]} {
    error "$clock budgets count from two registers: [dict get $reference $clock] and [get_full_name $reference_pin]"
  }
  if {![dict exists $latency $clock]} {
    dict set reference $clock [get_full_name $reference_pin]
    foreach corner $corners {
      with_output_to_variable report { report_arrival -scene $corner -digits 4 $reference_pin }
      if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $report -> early late]} {
        error "clock arrival at [get_full_name $reference_pin] not understood:\n$report"
      }
      dict set latency $clock $corner [list $early $late]
    }
  }
  # An input launches with the late arrival for setup and the early one for
  # hold. An output is captured with the early arrival for setup and the
  # late one for hold.
  set input [expr {$command eq "set_input_delay"}]
  set late [expr {[lsearch -exact $texts -max] >= 0}]
  set early [expr {[lsearch -exact $texts -min] >= 0}]
  if {$late == $early} {
    error "$command with a reference pin needs exactly one of -max and -min"
  }
  set index [expr {$input == $late ? 1 : 0}]
  set sign [expr {$input ? "+" : "-"}]
  return "$command [join $texts] \[expr {$delay $sign \[lindex \[dict get \$reference_latency $clock\] $index\]}\] [argument_text $ports]"
}

# CONSTRAINTS
# The file is sourced rather than read, so that each command keeps its file
# and line.
source $mode_sdc
write_sdc $views_dir/checks/sdc_${mode}_project.sdc

# The reference arrivals are measured below, once every setting of the SDC
# has reached the parasitics.
read_spef $::env(VIEWS_SPEF)

# COMMENTS
# Each command takes the section heading above it, with the comment lines
# that follow the heading, and the comment lines of its own paragraph that
# stand above it. A comment line is written once.
set file_lines {}
proc views::lines {file} {
  global file_lines
  if {![dict exists $file_lines $file]} {
    set channel [open $file]
    dict set file_lines $file [split [read $channel] "\n"]
    close $channel
  }
  return [dict get $file_lines $file]
}

proc views::is_heading {line} {
  regexp {^# [A-Z][A-Z0-9 ]*[A-Z0-9]$} $line
}

set written {}
set heading ""
set body {}
foreach record $views::records {
  lassign $record file line command arguments
  set lines [views::lines $file]
  set index [expr {$line - 1}]

  set top $index
  while {$top > 0 && ![views::is_heading [lindex $lines [expr {$top - 1}]]]} {
    incr top -1
  }
  set heading_index [expr {$top - 1}]
  if {$heading_index >= 0 && "$file:$heading_index" ne $heading} {
    set heading $file:$heading_index
    lappend body "" [lindex $lines $heading_index]
    dict set written $file:$heading_index 1
    for {set next [expr {$heading_index + 1}]} {[string match "#*" [string trim [lindex $lines $next]]]} {incr next} {
      if {![dict exists $written $file:$next]} {
        lappend body [string trim [lindex $lines $next]]
        dict set written $file:$next 1
      }
    }
  }

  set start $index
  while {$start > 0 && [string trim [lindex $lines [expr {$start - 1}]]] ne ""} {
    incr start -1
  }
  for {set next $start} {$next < $index} {incr next} {
    set text [string trim [lindex $lines $next]]
    if {[string match "#*" $text] && ![dict exists $written $file:$next]} {
      lappend body $text
      dict set written $file:$next 1
    }
  }

  if {$command in {set_input_delay set_output_delay}} {
    lappend body [views::budget_text $command $arguments]
  } else {
    lappend body "$command [join [lmap argument $arguments { views::argument_text $argument }]]"
  }
}

# OUTPUT
set sdc [open $views_dir/${design_name}_$mode.sdc w]
puts $sdc "# Generated by flow/views_sdc.tcl from $mode_sdc on the $stage layout. Do not edit."
puts $sdc "# Times in ps and loads in fF, the units of the cell libraries."
puts $sdc ""
puts $sdc "# CORNER"
puts $sdc "# Port budgets count from the clock arrival at the register nearest the"
puts $sdc "# mean arrival, which differs by corner. Set sdc_corner to [join $corners { or }] before"
puts $sdc "# reading this file."
puts $sdc "if {!\[info exists sdc_corner\] || \$sdc_corner ni [list $corners]} {"
puts $sdc "  error \"set sdc_corner to [join $corners { or }] before reading this file\""
puts $sdc "}"
if {[dict size $views::latency]} {
  puts $sdc "# Early and late clock arrival in ps at these registers of the $stage layout:"
  dict for {clock register} $views::reference {
    puts $sdc "# $clock at $register"
  }
  puts $sdc "set reference_latency \[dict get {"
  foreach corner $corners {
    set values {}
    dict for {clock by_corner} $views::latency {
      lappend values $clock [dict get $by_corner $corner]
    }
    puts $sdc "  $corner [list $values]"
  }
  puts $sdc "} \$sdc_corner\]"
}
puts $sdc [join $body "\n"]
close $sdc

dict for {clock register} $views::reference {
  puts "reference $clock at $register: [dict get $views::latency $clock]"
}
puts "recorded [llength $views::records] commands"
