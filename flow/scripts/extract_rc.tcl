# Extraction of a routed level from its DEF in OpenROAD, with the vias'
# resistance as the platform gives it: EXTRACT_DEF in, EXTRACT_SPEF out, the
# LEFs and rules from the flow's variables

foreach name {EXTRACT_DEF EXTRACT_SPEF TECH_LEF SC_LEF RCX_RULES PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "extract_rc: $name is not set"
    exit 2
  }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
source [file join [file dirname [info script]] cut_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract_rc: $::env(EXTRACT_SPEF)"
