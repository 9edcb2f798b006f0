# Scan flops in place of plain ones, after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]

proc is_usable {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Scan masters by edge and Vt, in rising drive
set scan_masters [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^SDF([HL])x(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]
        && [is_usable [$master getName]]} {
      dict lappend scan_masters $edge/$vt [list $drive $master]
    }
  }
}
foreach key [dict keys $scan_masters] {
  dict set scan_masters $key [lsort -integer -index 0 [dict get $scan_masters $key]]
}

# scan_en
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 920 "The design has no scan_en port."
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of its own Vt with the
# nearest usable drive, SE on scan_en and SI open until the stitch. The
# flow's scan replacement fails on this kit, hence the edit of the database.
# The kit's scan flops have no asynchronous reset, so flops with one (the
# reset synchronizers) stay as they are.
set swapped [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    if {[regexp {^(DFF|ASYNC|DHL|DLL)} $master_name]} {
      dict incr kept $master_name
    }
    continue
  }
  if {![dict exists $scan_masters $edge/$vt]} {
    utl::error FLW 921 "No usable scan flop for $master_name."
  }
  set choice [lindex [dict get $scan_masters $edge/$vt] end 1]
  foreach candidate [dict get $scan_masters $edge/$vt] {
    if {[lindex $candidate 0] >= $drive} {
      set choice [lindex $candidate 1]
      break
    }
  }

  set name [$inst getName]
  set scan [odb::dbInst_create $block $choice "${name}__scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  $scan rename $name
  dict incr swapped "$master_name -> [$choice getName]"
}

global_connect

dict for {change count} $swapped {
  utl::info FLW 922 "Scan swap $change: $count"
}
dict for {master count} $kept {
  utl::info FLW 923 "Kept without scan: $master, $count"
}
