source flow/settings.tcl
set_thread_count $thread_count

# LAYOUT
# The routed DEF is read on the kit's LEF, as sign-off reads it.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# VIA RESISTANCE
# Neither the technology LEF nor the rules file gives a cut resistance, so
# the platform's via values (setRC.tcl, in ohms here) are set on the cut
# layers. V9 has none there and takes the value of V8.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
# The kit has one rules set, so every corner takes this one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $::env(VIEWS_SPEF)
