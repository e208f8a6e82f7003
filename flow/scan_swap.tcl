# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Find or make the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan: the design has no scan_en port"
}
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# Replace every DFFHQN by the SDFH of its size and threshold, with SE on
# scan_en and SI left open for stitching. The pins differ, so the flop is
# rebuilt under its own name. The reset synchronizer flops have an asynchronous
# reset, so they are not matched and stay unscanned.
set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  regsub {^DFFHQN(x[0-9]+)_} [[$inst getMaster] getName] {SDFH\1_} scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin $scan_name for $name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable
}
global_connect
puts "scan: [llength $flops] flip-flops replaced by SDFH"
