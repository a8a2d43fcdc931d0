namespace eval tpi::changes {
  variable anchors {}
  variable compiled
  array set compiled {}
  variable state_count 64
  variable mask [expr {(1 << 64) - 1}]
}

# Liberty functions as bit-wise expressions, one state per bit
proc tpi::changes::compile {master pin} {
  variable compiled
  set key $master/$pin
  if {[info exists compiled($key)]} { return $compiled($key) }
  set port [get_lib_pins -quiet */$master/$pin]
  if {$port eq ""} { error "no Liberty pin $master/$pin" }
  set function [[lindex $port 0] function]
  if {$function eq ""} { error "no Liberty function on $master/$pin" }
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_\[\]]*|[!*+^()&|']|[01]} $function]
  set out {}
  set inputs {}
  set previous ""
  foreach token $tokens {
    set operand [regexp {^[A-Za-z_(01]} $token]
    # juxtaposition of operands is an AND in Liberty
    if {$operand && ($previous eq ")" || [regexp {^[A-Za-z_01]} $previous] || $previous eq "'")} {
      append out " & "
    }
    switch -- $token {
      ! { append out "~" }
      * - & { append out " & " }
      + - | { append out " | " }
      ^ { append out " ^ " }
      ( - ) { append out $token }
      ' { error "postfix complement in $master/$pin is not supported" }
      0 { append out 0 }
      1 { append out "\$mask" }
      default {
        append out "%$token%"
        if {$token ni $inputs} { lappend inputs $token }
      }
    }
    set previous $token
  }
  set compiled($key) [list "(($out) & \$mask)" $inputs]
  return $compiled($key)
}

proc tpi::changes::evaluate {template values mask} {
  set text [string map $values $template]
  return [expr $text]
}

proc tpi::changes::is_through {inst} {
  return [regexp {^(BUF|HB|CKBUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc tpi::changes::register_kind {inst} {
  return [expr {[tpi::stitch::kind_of $inst] in {flop latch icg macro}}]
}

proc tpi::changes::root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [tpi::edit::driver $net]
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    if {![is_through $inst]} { break }
    set input [tpi::stitch::input_net $inst]
    if {$input eq "NULL"} { break }
    if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set net $input
  }
  return [list $net $inverted]
}

# support entries are {name net polarity}; polarity 1 marks a QN pin, which
# carries the complement of the register state
proc tpi::changes::cone {net} {
  set gates {}
  set support {}
  set seen [dict create]
  set stack [list [list $net 0]]
  while {[llength $stack]} {
    lassign [lindex $stack end] current expanded
    set stack [lrange $stack 0 end-1]
    set id [$current getId]
    if {$expanded} {
      lappend gates $current
      continue
    }
    if {[dict exists $seen $id]} { continue }
    dict set seen $id 1
    set driver [tpi::edit::driver $current]
    if {$driver eq "NULL"} {
      set port [tpi::edit::driver_port $current]
      if {$port ne "NULL"} {
        lappend support [list [$port getName] $current 0]
      } else {
        lappend support [list "net:[$current getName]" $current 0]
      }
      continue
    }
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {[register_kind $inst]} {
      set name [$inst getName]
      set polarity [expr {[string match QN* $pin] ? 1 : 0}]
      if {[tpi::stitch::kind_of $inst] eq "macro"} {
        set name $name/$pin
        set polarity 0
      }
      lappend support [list $name $current $polarity]
      continue
    }
    lappend stack [list $current 1]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend stack [list [$iterm getNet] 0]
      }
    }
  }
  return [list gates $gates support [lsort -unique -index 0 $support]]
}

proc tpi::changes::fanout {net} {
  set result {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$current getId]]} { continue }
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} { lappend result [$bterm getName] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      # every insert rebuilds the chains, so scan pins and lockup latches are
      # no part of an anchor
      if {[[$iterm getMTerm] getName] in {SI SE}} { continue }
      if {[string match tpi_lockup_* [$inst getName]]} { continue }
      if {[register_kind $inst]} {
        lappend result [$inst getName]
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return [lsort -unique $result]
}

# fixed-seed generator (xorshift64*)
proc tpi::changes::random_words {count seed} {
  set mask [expr {(1 << 64) - 1}]
  set state $seed
  set words {}
  for {set index 0} {$index < $count} {incr index} {
    set state [expr {$state ^ ($state >> 12)}]
    set state [expr {($state ^ ($state << 25)) & $mask}]
    set state [expr {$state ^ ($state >> 27)}]
    lappend words [expr {($state * 2685821657736338717) & $mask}]
  }
  return $words
}

proc tpi::changes::simulate {cone words} {
  variable mask
  set value [dict create]
  foreach variable [dict get $cone support] word $words {
    lassign $variable name net polarity
    if {$polarity} { set word [expr {~$word & $mask}] }
    dict set value [$net getId] $word
  }
  foreach net [dict get $cone gates] {
    set driver [tpi::edit::driver $net]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lassign [compile $master [[$driver getMTerm] getName]] template inputs
    set map [list]
    foreach pin $inputs {
      set input [tpi::edit::pin_net $inst $pin]
      set word 0
      if {$input ne "NULL" && [dict exists $value [$input getId]]} { set word [dict get $value [$input getId]] }
      lappend map "%$pin%" $word
    }
    dict set value [$net getId] [evaluate $template $map $mask]
  }
  return $value
}

proc tpi::changes::state_hex {words bit} {
  set number 0
  set position 0
  foreach word $words {
    if {($word >> $bit) & 1} { set number [expr {$number | (1 << $position)}] }
    incr position
  }
  set digits [expr {max(1, ([llength $words] + 3) / 4)}]
  return [format %0${digits}llx $number]
}

# all zeros and all ones come first because they satisfy equality comparators
proc tpi::changes::biased_words {count round} {
  variable mask
  switch -- $round {
    0 { return [lrepeat $count 0] }
    1 { return [lrepeat $count $mask] }
  }
  set words [random_words [expr {$count * 3}] [expr {0x9E3779B97F4A7C15 + $round}]]
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [lrange $words [expr {3 * $index}] [expr {3 * $index + 2}]] a b c
    switch -- [expr {$round % 4}] {
      0 { lappend result [expr {$a & $b & $c}] }
      1 { lappend result [expr {$a | $b | $c}] }
      2 { lappend result [expr {$a & $b}] }
      3 { lappend result [expr {$a | $b}] }
    }
  }
  return $result
}

# three-valued implication: a gate with x inputs is evaluated over every
# completion of them at once, one completion per bit
proc tpi::changes::imply {cone assignment} {
  set value [dict create]
  foreach variable [dict get $cone support] {
    lassign $variable name net polarity
    if {[dict exists $assignment $name]} {
      dict set value [$net getId] [expr {[dict get $assignment $name] ^ $polarity}]
    } else {
      dict set value [$net getId] x
    }
  }
  foreach net [dict get $cone gates] {
    dict set value [$net getId] [gate_value $net $value]
  }
  return $value
}

proc tpi::changes::gate_inputs {net value} {
  set driver [tpi::edit::driver $net]
  set inst [$driver getInst]
  lassign [compile [[$inst getMaster] getName] [[$driver getMTerm] getName]] template inputs
  set known {}
  set unknown {}
  foreach pin $inputs {
    set input [tpi::edit::pin_net $inst $pin]
    set bit 0
    if {$input ne "NULL" && [dict exists $value [$input getId]]} { set bit [dict get $value [$input getId]] }
    if {$bit eq "x"} {
      lappend unknown [list $pin $input]
    } else {
      lappend known $pin $bit
    }
  }
  return [list $template $known $unknown]
}

proc tpi::changes::completions {template known unknown} {
  set count [llength $unknown]
  set width [expr {1 << $count}]
  set mask [expr {(1 << $width) - 1}]
  set map {}
  foreach {pin bit} $known {
    lappend map "%$pin%" [expr {$bit ? $mask : 0}]
  }
  set position 0
  foreach item $unknown {
    set word 0
    for {set index 0} {$index < $width} {incr index} {
      if {($index >> $position) & 1} { set word [expr {$word | (1 << $index)}] }
    }
    lappend map "%[lindex $item 0]%" $word
    incr position
  }
  return [list [evaluate $template $map $mask] $mask]
}

proc tpi::changes::gate_value {net value} {
  lassign [gate_inputs $net $value] template known unknown
  if {[llength $unknown] > 6} { return x }
  lassign [completions $template $known $unknown] word mask
  if {$word == $mask} { return 1 }
  if {$word == 0} { return 0 }
  return x
}

# backtrace takes at each gate the x input and value under which most
# completions give the wanted output
proc tpi::changes::backtrace {cone value net want} {
  set variables [dict create]
  foreach variable [dict get $cone support] {
    lassign $variable name support_net polarity
    dict set variables [$support_net getId] [list $name $polarity]
  }
  for {set depth 0} {$depth < 1000} {incr depth} {
    if {[dict exists $variables [$net getId]]} {
      lassign [dict get $variables [$net getId]] name polarity
      return [list $name [expr {$want ^ $polarity}]]
    }
    lassign [gate_inputs $net $value] template known unknown
    if {[llength $unknown] == 0 || [llength $unknown] > 6} { return {} }
    set best ""
    set best_count -1
    foreach item $unknown {
      foreach bit {0 1} {
        set others [lsearch -all -inline -not -exact $unknown $item]
        lassign [completions $template [concat $known [list [lindex $item 0] $bit]] $others] word mask
        if {!$want} { set word [expr {~$word & $mask}] }
        set count 0
        for {set rest $word} {$rest} {set rest [expr {$rest & ($rest - 1)}]} { incr count }
        if {$count > $best_count} {
          set best_count $count
          set best [list [lindex $item 1] $bit]
        }
      }
    }
    lassign $best net want
  }
  return {}
}

# unassigned support variables are taken as 0
proc tpi::changes::justify {cone root target limit} {
  set assignment [dict create]
  set stack {}
  for {set step 0} {$step < $limit} {incr step} {
    set value [imply $cone $assignment]
    set result [dict get $value [$root getId]]
    if {$result eq $target} {
      set words {}
      foreach variable [dict get $cone support] {
        set name [lindex $variable 0]
        lappend words [expr {[dict exists $assignment $name] ? [dict get $assignment $name] : 0}]
      }
      return $words
    }
    set decision {}
    if {$result eq "x"} { set decision [backtrace $cone $value $root $target] }
    if {$decision ne ""} {
      lappend stack [list {*}$decision 0]
      dict set assignment [lindex $decision 0] [lindex $decision 1]
      continue
    }
    while {[llength $stack] && [lindex $stack end 2]} {
      dict unset assignment [lindex $stack end 0]
      set stack [lrange $stack 0 end-1]
    }
    if {[llength $stack] == 0} { return {} }
    lassign [lindex $stack end] name bit
    lset stack end [list $name [expr {!$bit}] 1]
    dict set assignment $name [expr {!$bit}]
  }
  return {}
}

proc tpi::changes::anchor {net_name} {
  variable mask
  set net [tpi::edit::find_net $net_name]
  lassign [root $net] root inverted
  set cone [cone $root]
  set support [dict get $cone support]
  set count [llength $support]
  set words [random_words $count 0x2545F4914F6CDD1D]
  set values [dict get [simulate $cone $words] [$root getId]]
  if {$inverted} { set values [expr {~$values & $mask}] }

  set states {}
  set bits ""
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend states [state_hex $words $bit]
    append bits [expr {($values >> $bit) & 1}]
  }
  foreach target {0 1} {
    set found ""
    for {set round 0} {$round < 8 && $found eq ""} {incr round} {
      set trial [expr {$round == 0 ? $words : [biased_words $count [expr {$round - 1}]]}]
      set result [dict get [simulate $cone $trial] [$root getId]]
      if {$inverted} { set result [expr {~$result & $mask}] }
      if {$target == 0} { set result [expr {~$result & $mask}] }
      if {$result != 0} {
        for {set bit 0} {!(($result >> $bit) & 1)} {incr bit} {}
        set found [state_hex $trial $bit]
      }
    }
    if {$found eq ""} {
      set root_target [expr {$inverted ? !$target : $target}]
      set justified [justify $cone $root [expr {$root_target ? 1 : 0}] 2000]
      if {$justified ne ""} {
        # the justified state is simulated once more before it is kept
        set check [dict get [simulate $cone $justified] [$root getId]]
        if {($check & 1) == $root_target} { set found [state_hex $justified 0] }
      }
    }
    if {$found ne ""} {
      lappend states $found
      append bits $target
    }
  }
  return [dict create support [lmap variable $support { lindex $variable 0 }] \
    fanout [fanout $root] sinks [fanout $net] states $states values $bits]
}

proc tpi::changes::capture {selection} {
  variable anchors
  set anchors {}
  foreach point [dict get $selection points] {
    set net [dict get $point net]
    if {![dict exists $anchors $net]} {
      dict set anchors $net [anchor $net]
    }
  }
}

# pins of a change's cells on each test-control tree, by the port that feeds
# it; the tool's own tree buffers are left out, since a replay chooses a
# driver again
proc tpi::changes::tree_pins {cells trees} {
  set result {}
  dict for {port ids} $trees {
    set pins {}
    foreach cell $cells {
      set name [lindex $cell 0]
      if {[string match tpi_tree_* $name]} { continue }
      set inst [[tpi::edit::block] findInst $name]
      if {$inst eq "NULL"} { error "changes: cell $name is missing from the database" }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $ids [[$iterm getNet] getId]]} {
          lappend pins $name/[[$iterm getMTerm] getName]
        }
      }
    }
    if {[llength $pins]} { dict set result $port [lsort $pins] }
  }
  return $result
}

proc tpi::changes::write {path inserted chains settings} {
  variable anchors
  set trees {}
  foreach key {scan_enable test_mode} {
    set ids {}
    foreach net [tpi::edit::distribution [dict get $settings $key]] { dict set ids [$net getId] 1 }
    dict set trees [dict get $settings $key] $ids
  }
  set handle [open $path w]
  puts $handle "# hahndorf-tpi changes 1"
  set ops {c0 control0 c1 control1 obs observe}
  set tpffs [expr {[info exists ::tpi::insert::tpff_cells] ? $::tpi::insert::tpff_cells : {}}]
  foreach name [dict keys $tpffs] {
    set record [dict get $tpffs $name]
    puts $handle [list op tpff tpff $name cells [dict get $record cells] \
      clock [dict get $record clock] edge [dict get $record edge] \
      ports [tree_pins [dict get $record cells] $trees]]
  }
  foreach point $inserted {
    set net [dict get $point net]
    set site [expr {[dict exists $anchors $net] ? [dict get $anchors $net] : {}}]
    puts $handle [list op [dict get $ops [dict get $point kind]] site $site \
      tpff [dict get $point tpff] cells [dict get $point cells]]
  }

  # latches and scan-out buffers by the chain elements or ports on either side
  foreach chain $chains {
    set index [dict get $chain index]
    set names [list "[dict get $settings scan_in]\[$index\]"]
    foreach element [dict get $chain elements] { lappend names [lindex $element 0] }
    lappend names "[dict get $settings scan_out]\[$index\]"
    set position 0
    foreach element [dict get $chain elements] {
      incr position
      lassign $element inst kind clock edge
      if {$kind ne "latch"} { continue }
      set master [[[tpi::edit::block] findInst $inst] getMaster]
      set link [list from [lindex $names [expr {$position - 1}]] to [lindex $names [expr {$position + 1}]]]
      puts $handle [list op lockup cells [list [list $inst [$master getName]]] clock $clock edge $edge link $link]
    }
    if {[dict exists $chain scan_out]} {
      set link [list from [lindex $names end-1] to [lindex $names end]]
      puts $handle [list op scan_out cells [list [dict get $chain scan_out]] chain $index link $link]
    }
  }
  close $handle
}
