namespace eval tpi::stitch {
  variable master_info
  array set master_info {}
  variable clock_of_port {}
  # isolate and overload rows of the cells sized after stitching
  variable edits {}
}

proc tpi::stitch::info_of {master} {
  variable master_info
  if {![info exists master_info($master)]} {
    set master_info($master) [tpi::liberty::cell_info $master]
  }
  return $master_info($master)
}

proc tpi::stitch::kind_of {inst} {
  set info [info_of [[$inst getMaster] getName]]
  if {[dict exists $info kind]} { return [dict get $info kind] }
  return unknown
}

proc tpi::stitch::is_scan_flop {inst} {
  if {[kind_of $inst] ne "flop"} { return 0 }
  set master [$inst getMaster]
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc tpi::stitch::scan_flops {} {
  set result {}
  foreach inst [[tpi::edit::block] getInsts] {
    if {[is_scan_flop $inst]} { lappend result $inst }
  }
  return $result
}

proc tpi::stitch::is_buffer {inst} {
  return [regexp {^(BUF|HB|CKBUF)} [[$inst getMaster] getName]]
}

proc tpi::stitch::is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc tpi::stitch::input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# clocks

proc tpi::stitch::port_clocks {} {
  variable clock_of_port
  set clock_of_port {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_of_port [get_full_name $source] [get_name $clock]
    }
  }
}

# clock pin traced back through buffers, inverters and clock gates: {clock inverted}
proc tpi::stitch::trace_clock {net} {
  variable clock_of_port
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[dict exists $clock_of_port [$bterm getName]]} {
        return [list [dict get $clock_of_port [$bterm getName]] $inverted]
      }
    }
    set driver [tpi::edit::driver $net]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set pin_name "[$inst getName]/[[$driver getMTerm] getName]"
    if {[dict exists $clock_of_port $pin_name]} {
      return [list [dict get $clock_of_port $pin_name] $inverted]
    }
    switch -- [kind_of $inst] {
      icg {
        set net [tpi::edit::pin_net $inst CLK]
      }
      default {
        if {[is_inverter $inst]} {
          set inverted [expr {!$inverted}]
        } elseif {![is_buffer $inst]} {
          return {}
        }
        set net [input_net $inst]
      }
    }
  }
  return {}
}

proc tpi::stitch::element_clock {inst} {
  set net [tpi::edit::pin_net $inst CLK]
  set traced [trace_clock $net]
  if {$traced eq ""} {
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} {
      tpi::input_error "sdc_func: clock pin [$inst getName]/CLK is reached by [llength $clocks] clocks, expected one"
    }
    set traced [list [get_name [lindex $clocks 0]] 0]
  }
  lassign $traced clock inverted
  set info [info_of [[$inst getMaster] getName]]
  set edge [dict get $info edge]
  if {$inverted} { set edge [expr {$edge eq "rise" ? "fall" : "rise"}] }
  return [list $clock $edge]
}

# a first synchroniser stage captures straight from a flop of another clock
proc tpi::stitch::is_sync_first {inst clocks} {
  set net [tpi::edit::pin_net $inst D]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [tpi::edit::driver $net]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    if {[is_buffer $source]} {
      set net [input_net $source]
      continue
    }
    if {[kind_of $source] ne "flop"} { return 0 }
    set name [$source getName]
    if {![dict exists $clocks $name]} { return 0 }
    return [expr {[lindex [dict get $clocks $name] 0] ne [lindex [dict get $clocks [$inst getName]] 0]}]
  }
  return 0
}

# removal of existing chains

proc tpi::stitch::prune {nets} {
  set block [tpi::edit::block]
  while {[llength $nets]} {
    set name [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { continue }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} { continue }
    set driver [tpi::edit::driver $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[$inst isDoNotTouch] || [$net isDoNotTouch]} { continue }
      if {![is_buffer $inst] && ![is_inverter $inst] && [kind_of $inst] ne "tie"} { continue }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [[$iterm getNet] getName]
        }
      }
      tpi::edit::release $inst
      odb::dbInst_destroy $inst
    }
    if {![$net isDoNotTouch]} { odb::dbNet_destroy $net }
  }
}

proc tpi::stitch::remove_chains {settings elements} {
  set block [tpi::edit::block]
  set touched {}
  foreach inst $elements {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
      lappend touched [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
  foreach inst [$block getInsts] {
    if {[string match tpi_lockup_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ([$iterm getSigType] ni {POWER GROUND})} { lappend touched [[$iterm getNet] getName] }
      }
      tpi::edit::release $inst
      odb::dbInst_destroy $inst
    }
  }
  for {set index 0} {$index < [dict get $settings chains]} {incr index} {
    set bterm [port [dict get $settings scan_out] $index]
    if {[$bterm getNet] ne "NULL"} {
      set net [$bterm getNet]
      tpi::edit::detach_port $bterm
      lappend touched [$net getName]
    }
  }
  prune $touched
}

proc tpi::stitch::port {bus index} {
  set bterm [[tpi::edit::block] findBTerm "${bus}\[$index\]"]
  if {$bterm eq "NULL"} { tpi::input_error "ports: ${bus}\[$index\] is missing from the database" }
  return $bterm
}

# placement order

proc tpi::stitch::hilbert {x y} {
  set index 0
  for {set step 32768} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {65535 - $x}]
        set y [expr {65535 - $y}]
      }
      set swap $x
      set x $y
      set y $swap
    }
  }
  return $index
}

proc tpi::stitch::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# 2-opt moves stay within a window of the path, which keeps the cost near
# linear on segments of a few thousand flops
proc tpi::stitch::order {insts} {
  set count [llength $insts]
  if {$count < 3} { return $insts }
  set box [[tpi::edit::block] getCoreArea]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set span [expr {max([$box dx], [$box dy], 1)}]
  set keyed {}
  foreach inst $insts {
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    set hx [expr {min(65535, (($x - $x0) * 65535) / $span)}]
    set hy [expr {min(65535, (($y - $y0) * 65535) / $span)}]
    lappend keyed [list [hilbert $hx $hy] $inst [list $x $y]]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set path [lmap item $keyed { lindex $item 1 }]
  set points [lmap item $keyed { lindex $item 2 }]

  set window 40
  for {set pass 0} {$pass < 8} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      set a [lindex $points $i]
      set b [lindex $points [expr {$i + 1}]]
      set ab [distance $a $b]
      set last [expr {min($count - 1, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        set c [lindex $points $j]
        set delta [expr {[distance $a $c] - $ab}]
        if {$j + 1 < $count} {
          set d [lindex $points [expr {$j + 1}]]
          set delta [expr {$delta + [distance $b $d] - [distance $c $d]}]
        }
        if {$delta < 0} {
          set first [expr {$i + 1}]
          set points [lreplace $points $first $j {*}[lreverse [lrange $points $first $j]]]
          set path [lreplace $path $first $j {*}[lreverse [lrange $path $first $j]]]
          set b [lindex $points $first]
          set ab [distance $a $b]
          set improved 1
        }
      }
    }
    if {!$improved} { break }
  }
  return $path
}

# connection helpers

proc tpi::stitch::output_net {inst pin} {
  set net [tpi::edit::pin_net $inst $pin]
  if {$net eq "NULL"} {
    set net [tpi::edit::make_net]
    tpi::edit::connect $inst $pin $net
  }
  return $net
}

proc tpi::stitch::lockup {master clock_net near_inst input settings} {
  set name [tpi::edit::next_name tpi_lockup]
  set latch [tpi::edit::make_inst $name $master]
  tpi::edit::connect $latch D $input
  tpi::edit::connect $latch CLK $clock_net
  set out [tpi::edit::make_net]
  tpi::edit::connect $latch Q $out
  set box [$near_inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![tpi::edit::place_near $latch $x $y [expr {8 * [tpi::edit::um [dict get $settings max_displacement_um]]}]]} {
    error "no legal site for lockup latch $name near [$near_inst getName]"
  }
  return [list $latch $out]
}

# A lockup latch takes the clock ahead of any clock gate. In shift the gate
# is open (SE on scan_en), so the latch still closes before the gated
# launcher's edge, and in capture it never holds a value behind a shut gate.
proc tpi::stitch::ungated_clock {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { break }
    set master [[$driver getInst] getMaster]
    if {![string match ICG* [$master getName]]} { break }
    set net [tpi::edit::pin_net [$driver getInst] CLK]
  }
  return $net
}

# latch master between a launcher {clock edge} and a receiver, or none
# where the clock does not change
proc tpi::stitch::lockup_master {settings launch clock edge} {
  lassign $launch launch_clock launch_edge
  if {$launch_clock eq $clock} { return "" }
  if {$launch_edge eq "fall" && $edge eq "fall"} { return [dict get $settings lockup_high] }
  return [dict get $settings lockup_low]
}

proc tpi::stitch::segment_rank {segment settings} {
  lassign $segment clock edge
  set order [dict get $settings capture_order]
  set position [lsearch -exact $order $clock]
  if {$position < 0} { set position [llength $order] }
  # the scan clock's falling segment goes first and its rising segment last,
  # so that as few chain ends as possible need a latch
  set scan [expr {$clock eq [dict get $settings scan_clock]}]
  if {$edge eq "fall"} { return [list 0 [expr {!$scan}] $position $clock] }
  return [list 1 $scan $position $clock]
}

# a dont_touch net on a scan connection cannot be rebuilt, so it stops the run
# before any edit
proc tpi::stitch::check {settings} {
  for {set index 0} {$index < [dict get $settings chains]} {incr index} {
    foreach bus [list [dict get $settings scan_in] [dict get $settings scan_out]] {
      set net [[port $bus $index] getNet]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        tpi::input_error "odb: port ${bus}\[$index\] is on dont_touch net [$net getName]"
      }
    }
  }
  foreach inst [scan_flops] {
    foreach pin {SI QN} {
      set net [tpi::edit::pin_net $inst $pin]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        tpi::input_error "odb: scan flop [$inst getName] has $pin on dont_touch net [$net getName], so its chain cannot be rebuilt"
      }
    }
  }
}

proc tpi::stitch::run {settings} {
  variable edits
  set edits {}
  set block [tpi::edit::block]
  port_clocks
  if {[llength [set tpi::edit::rows]] == 0} { tpi::edit::build_rows }
  set chain_count [dict get $settings chains]
  set elements [scan_flops]
  if {$chain_count > [llength $elements]} {
    tpi::input_error "settings: chains $chain_count exceeds the [llength $elements] scan flops"
  }

  set clocks {}
  foreach inst $elements {
    dict set clocks [$inst getName] [element_clock $inst]
  }
  set sync_first {}
  foreach inst $elements {
    if {[is_sync_first $inst $clocks]} { dict set sync_first [$inst getName] 1 }
  }

  remove_chains $settings $elements

  # scan enable on every element
  set port [dict get $settings scan_enable]
  set enable_nets {}
  foreach net [tpi::edit::distribution $port] {
    dict set enable_nets [$net getName] $net
  }
  set enable_buffers {}
  foreach inst $elements {
    set net [tpi::edit::pin_net $inst SE]
    if {$net ne "NULL" && [dict exists $enable_nets [$net getName]]} { continue }
    if {$net ne "NULL"} { [$inst findITerm SE] disconnect }
    set result [tpi::edit::control_load $port $inst SE $settings "" tpi::edit::place_near]
    if {[dict exists $result error]} { error "stitch: [dict get $result error]" }
    foreach cell [dict get $result cells] {
      lappend enable_buffers [$block findInst [lindex $cell 0]]
    }
  }
  if {[llength $enable_buffers]} { size_scan_out $settings $enable_buffers }

  # segments by clock and edge, falling ones first
  set segments {}
  foreach inst $elements {
    dict lappend segments [dict get $clocks [$inst getName]] $inst
  }
  set ranked {}
  foreach key [dict keys $segments] {
    lappend ranked [list [segment_rank $key $settings] $key]
  }
  set sequence {}
  foreach item [lsort -index 0 $ranked] {
    set key [lindex $item 1]
    foreach inst [order [dict get $segments $key]] {
      lappend sequence $inst
    }
  }

  # contiguous slices with lengths within one
  set total [llength $sequence]
  set base [expr {$total / $chain_count}]
  set extra [expr {$total % $chain_count}]
  set slices {}
  set start 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set length [expr {$base + ($index < $extra ? 1 : 0)}]
    lappend slices [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length
  }

  # keep a first synchroniser stage off the chain tail where the segment allows
  set fixed {}
  foreach slice $slices {
    set last [expr {[llength $slice] - 1}]
    set tail [lindex $slice $last]
    if {[dict exists $sync_first [$tail getName]]} {
      set key [dict get $clocks [$tail getName]]
      for {set position [expr {$last - 1}]} {$position >= 0} {incr position -1} {
        set other [lindex $slice $position]
        if {[dict get $clocks [$other getName]] ne $key} { break }
        if {![dict exists $sync_first [$other getName]]} {
          set slice [lreplace $slice $position $position $tail]
          set slice [lreplace $slice $last $last $other]
          break
        }
      }
    }
    lappend fixed $slice
  }
  set slices $fixed

  # connect
  set scan_clock_net [tpi::edit::clock_net [dict get $settings scan_clock]]
  set chains {}
  set buffers {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set slice [lindex $slices $index]
    set items {}
    set latches 0
    set partitions {}
    set previous [[port [dict get $settings scan_in] $index] getNet]
    if {$previous eq "NULL"} {
      set previous [tpi::edit::make_net]
      [port [dict get $settings scan_in] $index] connect $previous
    }
    # the generator launches on the falling scan-clock edge
    set launch [list [dict get $settings scan_clock] fall]
    set launcher ""
    foreach inst $slice {
      lassign [dict get $clocks [$inst getName]] clock edge
      set master [lockup_master $settings $launch $clock $edge]
      if {$master ne ""} {
        if {$launcher eq ""} {
          lassign [lockup $master $scan_clock_net $inst $previous $settings] latch previous
        } else {
          set clock_net [ungated_clock [tpi::edit::pin_net $launcher CLK]]
          lassign [lockup $master $clock_net $launcher $previous $settings] latch previous
        }
        lappend items [list [$latch getName] latch {*}$launch]
        incr latches
      }
      tpi::edit::connect $inst SI $previous
      set previous [output_net $inst QN]
      lappend items [list [$inst getName] flop $clock $edge]
      if {"${clock}_$edge" ni $partitions} { lappend partitions ${clock}_$edge }
      set launcher $inst
      set launch [list $clock $edge]
    }
    # the compactor samples on the rising scan-clock edge
    if {$launcher ne ""} {
      set master [lockup_master $settings $launch [dict get $settings scan_clock] rise]
      if {$master ne ""} {
        set clock_net [ungated_clock [tpi::edit::pin_net $launcher CLK]]
        lassign [lockup $master $clock_net $launcher $previous $settings] latch previous
        lappend items [list [$latch getName] latch {*}$launch]
        incr latches
      }
    }
    set chain [dict create index $index elements $items latches $latches partitions $partitions]
    set buffer [drive_port $settings $index $previous]
    if {$buffer ne ""} { dict set buffers $index $buffer }
    lappend chains $chain
  }
  size_cells $settings

  # masters once sized
  dict for {index buffer} $buffers {
    lset chains $index [dict replace [lindex $chains $index] scan_out \
      [list [$buffer getName] [[$buffer getMaster] getName]]]
  }
  tpi::insert::check_legal
  return $chains
}

# Once the chains are connected, every cell of the tool is sized again,
# since TP-FFs and latches now drive links and a grown TP-FF may stand
# elsewhere. A lockup latch keeps the master of its
# setting, which the chain checks require, so one over the load rule drives
# its link through a buffer of the BUF row beside it instead. Each cell left
# over the rule gets an overload row.
proc tpi::stitch::size_cells {settings} {
  variable edits
  set block [tpi::edit::block]
  set ratio [dict get $settings load_ratio]
  set margin [dict get $settings setup_margin_ps]
  set step [tpi::edit::um [dict get $settings max_displacement_um]]
  set pending [lmap entry [tpi::reorder::tool_cells] { lindex $entry 0 }]
  while {[llength $pending]} {
    estimate_parasitics -placement
    set changed {}
    foreach inst $pending {
      set name [$inst getName]
      lassign [$inst getLocation] x y
      if {![string match tpi_* $name]} {
        set bound $step
      } elseif {[regexp {^tpi_(scan_out|lockup|buf)_} $name]} {
        set bound [expr {8 * $step}]
      } else {
        set bound [expr {4 * $step}]
      }
      if {[string match tpi_lockup_* $name]} {
        set buffer [buffer_latch $settings $inst $ratio]
        if {$buffer ne ""} {
          lappend changed $buffer
          continue
        }
      }
      set outcome [tpi::edit::size_cell $inst $ratio $margin $x $y $bound]
      if {[dict exists $outcome error]} {
        lappend edits [list overload $name [dict get $outcome error]]
      } elseif {[dict exists $outcome master]} {
        remaster $name [dict get $outcome master]
        lappend changed $inst
      }
    }
    set pending $changed
  }
  set rows {}
  foreach edit $edits {
    if {[lindex $edit 0] eq "isolate"} { lset edit 3 [[[$block findInst [lindex $edit 2]] getMaster] getName] }
    lappend rows $edit
  }
  set edits $rows
}

# the change list takes the masters of a TP-FF's cells from the insert's record
proc tpi::stitch::remaster {name master} {
  dict for {tpff record} $tpi::insert::tpff_cells {
    set cells {}
    foreach cell [dict get $record cells] {
      if {[lindex $cell 0] eq $name} { lset cell 1 $master }
      lappend cells $cell
    }
    dict set tpi::insert::tpff_cells $tpff cells $cells
  }
}

# A latch over the load rule hands its loads to a new buffer beside it.
# Returns the buffer, or "" where the latch is within the rule or no site is
# free near it.
proc tpi::stitch::buffer_latch {settings latch ratio} {
  variable edits
  set name [$latch getName]
  set out [tpi::edit::pin_net $latch Q]
  if {$out eq "NULL" || [tpi::edit::load_excess $name/Q $ratio] eq ""} { return "" }
  set buffer [tpi::edit::make_inst [tpi::edit::next_name tpi_buf] [tpi::edit::pick_master [tpi::edit::smallest BUF] R]]
  set box [$latch getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![tpi::edit::place_near $buffer $x $y [expr {8 * [tpi::edit::um [dict get $settings max_displacement_um]]}]]} {
    odb::dbInst_destroy $buffer
    return ""
  }
  set link [tpi::edit::make_net]
  tpi::edit::connect $latch Q $link
  tpi::edit::connect $buffer A $link
  tpi::edit::connect $buffer Y $out
  lappend edits [list isolate $name/Q [$buffer getName] [[$buffer getMaster] getName]]
  return $buffer
}

# A flop at a chain's tail drives its scan_out port through a buffer beside
# it, so that the port's long wire stays off the flop's functional net. On
# the full vector unit a tail flop that drove the port itself carried 27 fF
# at placement and its functional paths lost 90 ps after the tree. A tail
# latch drives the port itself. Returns the buffer, or "".
proc tpi::stitch::drive_port {settings index net} {
  set bterm [port [dict get $settings scan_out] $index]
  set buffer NULL
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    set driver [tpi::edit::driver $old]
    if {$driver ne "NULL" && [string match tpi_scan_out_* [[$driver getInst] getName]]} {
      set buffer [$driver getInst]
    }
  }
  set source [tpi::edit::driver $net]
  if {$source eq "NULL" || ![is_scan_flop [$source getInst]]} {
    tpi::edit::detach_port $bterm
    if {$buffer ne "NULL"} {
      tpi::edit::release $buffer
      odb::dbInst_destroy $buffer
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
    $bterm connect $net
    return ""
  }

  set limit [expr {2 * [tpi::edit::um [dict get $settings max_displacement_um]]}]
  set box [[$source getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$buffer eq "NULL"} {
    tpi::edit::detach_port $bterm
    set buffer [tpi::edit::make_inst [tpi::edit::next_name tpi_scan_out] [tpi::edit::pick_master [tpi::edit::smallest BUF] R]]
    set out [tpi::edit::make_net]
    tpi::edit::connect $buffer Y $out
    $bterm connect $out
  } else {
    lassign [tpi::edit::iterm_xy [$buffer findITerm A]] bx by
    if {abs($bx - $x) + abs($by - $y) <= $limit} {
      tpi::edit::connect $buffer A $net
      return $buffer
    }
    tpi::edit::release $buffer
  }
  tpi::edit::connect $buffer A $net
  if {![tpi::edit::place_near $buffer $x $y [expr {8 * [tpi::edit::um [dict get $settings max_displacement_um]]}]]} {
    variable edits
    set out [$bterm getNet]
    tpi::edit::detach_port $bterm
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
    $bterm connect $net
    lappend edits [list unbuffered [$bterm getName] "no legal site for a scan-out buffer near [[$source getInst] getName]"]
    return ""
  }
  return $buffer
}
