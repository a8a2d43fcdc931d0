# env: PLATFORM BASE VARIANT (room, full or lone) ODB VERILOG_OUT
set platform $env(PLATFORM)
foreach group {SIMPLE INVBUF AO OA} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz]
}
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib]
read_db $env(BASE)
set block [ord::get_db_block]

# drivers of the nets that carry a port's own value, through buffers and inverter pairs
proc value_drivers {net inverted} {
  set drivers {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master]} continue
    set flips [regexp {^(INV|CKINV)} $master]
    set next [expr {$inverted ^ $flips}]
    if {!$next} { lappend drivers $inst }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend drivers {*}[value_drivers [$output getNet] $next]
      }
    }
  }
  return $drivers
}

# In the full variant every driver of a port's value, the port buffer
# included, becomes the weakest buffer, so that none has room at a
# load_ratio of 0.5. The complement of test_mode keeps its drivers. The lone
# variant also makes the functional INVx2 smaller, which leaves the
# complement's inverter the only INVx2 in the block.
if {$env(VARIANT) in {full lone}} {
  set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
  foreach port {scan_en test_mode} {
    foreach inst [value_drivers [[$block findBTerm $port] getNet] 0] { $inst swapMaster $weak }
  }
  if {$env(VARIANT) eq "lone"} { [$block findInst k0_ring] swapMaster [[ord::get_db] findMaster INVx1_ASAP7_75t_R] }
  detailed_placement
  check_placement -verbose
}

write_db $env(ODB)
write_verilog $env(VERILOG_OUT)
