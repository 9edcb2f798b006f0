# Resistance of each via layer in the database, from the platform's RC
# settings, so that extraction counts the vias as the kit gives them. The
# technology LEF gives the cut layers none, and the extractor reads the
# database's values, not the timer's set_layer_rc. The settings are in kilohms
# a cut; the database takes ohms.
proc set_cut_resistance {} {
  set settings [file join $::env(PLATFORM_DIR) setRC.tcl]
  set channel [open $settings]
  set text [read $channel]
  close $channel
  set tech [ord::get_db_tech]
  set done {}
  foreach {line layer resistance} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
      error "cut_resistance: no layer $layer in the technology"
    }
    $cut setResistance [expr {$resistance * 1000.0}]
    lappend done "$layer [format %.1f [expr {$resistance * 1000.0}]]"
  }
  if {![llength $done]} {
    error "cut_resistance: no via resistance in $settings"
  }
  puts "cut_resistance: [join $done {, }] ohm a cut"
}
set_cut_resistance
