# Capture clocks of the logic BIST protocol: each clock of the order pulses
# once in the capture period, a gap after the one before it, and is high for
# half a gap. The shift before a capture pulses every clock in phase, so data
# that the first capture pulse takes come from the last shift edge.
proc capture_clocks {order gap} {
  set period [expr {[llength $order] * $gap}]
  set offset 0
  foreach clock $order {
    create_clock -name $clock -period $period -waveform [list $offset [expr {$offset + $gap / 2.0}]] [get_ports $clock]
    set offset [expr {$offset + $gap}]
  }
  return $period
}
