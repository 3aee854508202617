source flow/common.tcl
source flow/top/settings.tcl
load_top_stage SS

# SCAN FLOPS
# Every DFFHQN becomes its SDFH twin under the same name, on the same nets
# and in the same placement group, with its scan enable on scan_en_i. The reset synchronizers' first two
# flops keep their asynchronous reset and stay off the chains, because no
# ASAP7 scan flop has one. Scan inputs stay open until the chains are
# stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set port [$block findBTerm scan_en_i]
set scan_enable [$port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en_i]
  $port connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFFASR* [$master getName]]} {
    lappend kept [$inst getName]
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}

# Only the reset synchronizers may stay without a scan path.
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name] && [$inst getName] ni $kept} {
    lappend plain "[$inst getName] ($name)"
  }
}
if {[llength $plain]} {
  error "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
foreach name $kept {
  if {![string match *_sync.u_sync.* $name]} {
    error "$name keeps an asynchronous reset but is no reset synchronizer"
  }
}
puts "scan: $swapped flops swapped to SDFH, [llength $kept] reset synchronizer flops kept"

save_stage scan
