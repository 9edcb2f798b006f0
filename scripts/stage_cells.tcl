# Instances of one saved stage with their cells, one a line

foreach name {DESIGN_DB CELL_LIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "stage_cells: $name is not set"
    exit 1
  }
}
if {![file readable $::env(DESIGN_DB)]} {
  puts "stage_cells: cannot read $::env(DESIGN_DB)"
  exit 1
}
read_db $::env(DESIGN_DB)

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "stage_cells: no instances in $::env(DESIGN_DB)"
  exit 1
}

# Written under a temporary name, so that a broken run leaves no list
set channel [open $::env(CELL_LIST).new w]
foreach inst [$block getInsts] {
  puts $channel "[$inst getName]\t[[$inst getMaster] getName]"
}
close $channel
file rename -force $::env(CELL_LIST).new $::env(CELL_LIST)
puts "stage_cells: [llength [$block getInsts]] instances of [$block getName] from $::env(DESIGN_DB)"
