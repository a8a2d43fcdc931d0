# usage: openroad -exit -no_init check_own_hold.tcl
#   env: ODB SDC PREFIX MARGIN_PS [REPORT] [BYPASS] [PROPAGATE]
# Times the hold of every path into or out of a TP-FF at both corners from a
# session of its own, then again with every delay cell of those paths taken
# out. BYPASS takes them out before the first timing too.
set platform $env(FLOW_HOME)/platforms/asap7
set prefix $env(PREFIX)
set margin $env(MARGIN_PS)
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $::prefix\_$name"
  } else {
    puts "FAIL $::prefix\_$name: $detail"
    incr ::failures
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
define_corners slow fast
foreach lib [glob $platform/lib/NLDM/*RVT_SS*.lib*] {
  if {[string match *SRAM* $lib] || [string match *FAKE* $lib]} { continue }
  read_liberty -corner slow $lib
}
foreach lib [glob $platform/lib/NLDM/*RVT_FF*.lib*] {
  if {[string match *SRAM* $lib] || [string match *FAKE* $lib] || [string match *250407* $lib]} { continue }
  read_liberty -corner fast $lib
}
read_db $env(ODB)
set block [ord::get_db_block]
set ::clock_tree_built [expr {[info exists env(PROPAGATE)] ? $env(PROPAGATE) : 0}]
read_sdc $env(SDC)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
source $platform/setRC.tcl

# delay cells on the tool's own paths: HB cells that lead, through HB cells
# alone, to no scan input
proc feeds_scan {inst} {
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    set load [$term getInst]
    if {$load eq $inst} { continue }
    set load_master [[$load getMaster] getName]
    if {[[$term getMTerm] getName] eq "SI" || [string match DHL* $load_master] || [string match DLL* $load_master]} {
      return 1
    }
    if {[string match HB* $load_master] && [feeds_scan $load]} { return 1 }
  }
  return 0
}

proc own_delay_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]]} { continue }
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} { continue }
    if {![feeds_scan $inst]} { lappend cells $inst }
  }
  return $cells
}

proc bypass {cells} {
  foreach inst $cells {
    set tapped [[$inst findITerm A] getNet]
    set output [$inst findITerm Y]
    set loads [lmap term [[$output getNet] getITerms] {expr {$term eq $output ? [continue] : $term}}]
    set net [$output getNet]
    foreach term $loads {
      $term disconnect
      $term connect $tapped
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# worst hold of own paths at one corner: {slack endpoint enable_slack}, where
# enable_slack is the worst at a clock-gate enable
proc own_hold {corner} {
  set tpffs [get_cells -quiet tpi_ff_*]
  set worst ""
  set endpoint ""
  set enable ""
  set data_pins [get_pins -quiet -of_objects $tpffs -filter "direction == input && name == D"]
  foreach how [list [list -from $tpffs] [list -to $data_pins]] {
    foreach end [find_timing_paths {*}$how -corner $corner -path_delay min \
                   -group_path_count 10000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $end endpoint]]
      if {[string match */SI $pin]} { continue }
      set slack [get_property $end slack]
      if {![string is double -strict $slack] || abs($slack) > 1e6} { continue }
      set cell [get_cells -of_objects [get_pins $pin]]
      if {[string match ICG* [get_property $cell ref_name]] && ($enable eq "" || $slack < $enable)} {
        set enable $slack
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint $pin
      }
    }
  }
  return [list $worst $endpoint $enable]
}

set cells [own_delay_cells]
if {[info exists env(BYPASS)] && $env(BYPASS)} {
  bypass $cells
  set cells {}
}
estimate_parasitics -placement
result tpff [expr {[llength [get_cells -quiet tpi_ff_*]] > 0}] "no TP-FF in $env(ODB)"
foreach corner {fast slow} {
  lassign [own_hold $corner] worst endpoint enable
  puts "info: $corner corner with [llength $cells] delay cells: worst own hold $worst ps at $endpoint, at a clock-gate enable $enable ps"
  result enable_$corner [expr {$enable ne ""}] "no own path ends at a clock-gate enable"
  result clean_$corner [expr {$worst ne "" && $worst >= $margin}] \
    "own hold $worst ps at $endpoint, below $margin ps"
}

# without the cells, the enable path must fail at both corners
if {[llength $cells]} {
  bypass $cells
  estimate_parasitics -placement
  foreach corner {fast slow} {
    lassign [own_hold $corner] worst endpoint enable
    puts "info: $corner corner without the delay cells: worst own hold $worst ps at $endpoint, at a clock-gate enable $enable ps"
    result needed_$corner [expr {$enable ne "" && $enable < 0}] \
      "the enable path holds $enable ps without the delay cells"
  }
} else {
  result needed [expr 0] "no delay cell on an own path"
}
exit [expr {$failures > 0}]
