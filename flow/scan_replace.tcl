# swap every plain flop for its scan twin, keeping the instance name
# OpenROAD's scan_replace crashes on asap7, and dbInst swapMaster refuses a
# master with other pins, so each flop is rebuilt with the same name and nets.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
set refused {}

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
    if {[regexp {^DFF} $name]} {
      lappend refused "[$inst getName] ($name)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    lappend refused "[$inst getName] ($name)"
    continue
  }

  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  $scan setDoNotTouch $dont_touch
  incr replaced
}

if {[llength $refused]} {
  utl::error FLW 901 "flops without a scan twin: [join [lrange $refused 0 9] {, }]"
}
utl::info FLW 902 "scan replacement: $replaced flops, SI open until stitching"
