# Flops become their scan twins here and are stitched after global placement. The twins have
# more pins than the flops, so each flop is replaced by a new instance of the same name.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 920 "no net on the scan_en port"
}

set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Za-z0-9]+)_ASAP7_75t_(\w+)$} $master_name -> function flavour]} {
    continue
  }
  if {![dict exists $twins $function]} {
    utl::error FLW 921 "[$inst getName] is a $master_name, which has no scan twin"
  }
  set twin [$db findMaster "[dict get $twins $function]_ASAP7_75t_$flavour"]
  if {$twin eq "NULL"} {
    utl::error FLW 922 "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 923 "$swapped flops replaced by scan flops"
