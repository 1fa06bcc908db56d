# Scan flops: each plain rising-edge flop becomes the scan flop, with SE on the scan enable.
# Flops with an asynchronous set or reset stay as they are, because no scan flop has one.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set enable_net [[$block findBTerm $scan_enable] getNet]

set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![string match DFFHQN* $master_name]} {
    if {[string match DFF* $master_name] || [string match ASYNC* $master_name] || [string match D?Lx* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $term] connect $net
    }
  }
  [$flop findITerm SE] connect $enable_net
  incr replaced
}

utl::info FLW 10 "Scan: $replaced flops replaced by $scan_flop, [llength $kept] sequential cells kept."
foreach entry $kept {
  utl::info FLW 11 "Scan: kept $entry"
}
