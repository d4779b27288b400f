# ==============================================================================
#  prep_route_db.tcl -- the ECO route's database up to its detailed route
# ==============================================================================
# Environment: INPUT_DB, OUTPUT_DB, ROUTED_NETS (file of nets whose wires go, or -)

set input_db $::env(INPUT_DB)
set output_db $::env(OUTPUT_DB)
set routed_list $::env(ROUTED_NETS)

read_db $input_db
set block [ord::get_db_block]

# Fill, as eco_route.tcl removes it
set fill_masters {}
foreach vt {L R} {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${base}_ASAP7_75t_$vt
  }
}
set fill_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "prep: $fill_count fill cells removed"

# Pin access of the closed route, cleared as eco_route.tcl does
set last_index -1
set masters [dict create]
foreach inst [$block getInsts] {
  set last_index [expr {max($last_index, [$inst getPinAccessIdx])}]
  $inst setPinAccessIdx -1
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  for {set index 0} {$index <= $last_index} {incr index} {
    $master clearPinAccess $index
  }
}
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}

# Wires of the nets that the route redoes
set destroyed 0
if {$routed_list ne "-"} {
  set stream [open $routed_list r]
  while {[gets $stream name] >= 0} {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { puts "prep: no net $name"; continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
  }
  close $stream
}
puts "prep: $destroyed wires destroyed"

set_routing_layers -signal M2-M7 -clock M4-M7
pin_access -verbose 1
write_db $output_db
