namespace eval tpi::liberty {
  # master -> dict of raw Liberty facts, filled by load_files
  variable cells {}
  # master -> cell_info dict, and master -> compiled model
  variable info_cache {}
  variable model_cache {}
  variable probability_memo {}
}

proc tpi::liberty::file_text {path pattern} {
  if {[catch {open $path rb} channel]} {
    tpi::input_error "liberty: file '$path' is missing or unreadable"
  }
  set magic [::read $channel 2]
  close $channel
  set reader [expr {$magic eq "\x1f\x8b" ? "zcat" : "cat"}]
  if {[catch {exec $reader $path | grep -E -e $pattern -e {^[[:space:]]*library[[:space:]]*\(}} text]} {
    tpi::input_error "liberty: file '$path' cannot be read ([lindex [split $text \n] 0])"
  }
  return $text
}

# Only the lines that matter are kept and walked in order. Timing and power
# groups never use these keywords, except clocked_on in a memory_write group,
# which is dropped because no ff group is open there.
proc tpi::liberty::load_files {paths} {
  variable cells
  set keywords {cell|pin|bus|direction|function|ff|latch|statetable|clocked_on|next_state|enable|data_in|clear|preset|clock_gating_integrated_cell|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_clock_pin|clock_gate_out_pin|clock|state_function|area|memory|test_cell|pg_pin|memory_write|memory_read|max_transition|default_max_transition|time_unit}
  set pattern "^\[\[:space:\]\]*($keywords)\[\[:space:\]\]*\[(:\]"
  foreach path $paths {
    set text [file_text $path $pattern]
    if {![regexp -line {^\s*library\s*\(} $text]} {
      tpi::input_error "liberty: file '$path' has no library group"
    }
    set cell ""
    set pin ""
    set group ""
    set time_scale 1e-9
    set default_transition ""
    foreach line [split $text \n] {
      if {![regexp {^\s*(\w+)\s*([(:])\s*(.*?)\s*;?\s*\{?\s*$} $line -> key mark value]} { continue }
      if {$mark eq "("} {
        regexp {^(.*?)\)} $value -> value
        set value [string trim $value "\" "]
        switch -- $key {
          cell {
            set cell $value
            set pin ""
            set group ""
            dict set cells $cell [dict create name $cell pins {} file $path]
            if {$default_transition ne ""} { dict set cells $cell default_max_transition $default_transition }
          }
          pin - bus {
            if {$cell eq "" || $group eq "test_cell"} { continue }
            set pin $value
            set group pin
            if {![dict exists $cells $cell pins $pin]} {
              dict set cells $cell pins $pin {}
            }
          }
          ff - latch - statetable {
            if {$cell eq "" || $group eq "test_cell"} { continue }
            set group $key
            dict set cells $cell sequential [dict create kind $key names [split [string map {" " ""} $value] ,]]
          }
          memory { if {$cell ne ""} { dict set cells $cell memory 1 } }
          test_cell { set group test_cell }
          pg_pin - memory_write - memory_read {
            if {$group ni {test_cell ff latch statetable}} { set group other }
          }
        }
        continue
      }
      set value [string trim $value "\" "]
      if {$cell eq ""} {
        switch -- $key {
          time_unit { set time_scale [time_scale $path $value] }
          default_max_transition { set default_transition [expr {$value * $time_scale}] }
        }
        continue
      }
      if {$group eq "test_cell"} { continue }
      switch -- $key {
        clock_gating_integrated_cell - area { dict set cells $cell $key $value }
        clocked_on - next_state - enable - data_in - clear - preset {
          if {$group in {ff latch}} { dict set cells $cell sequential $key $value }
        }
        max_transition {
          if {$group eq "pin" && $pin ne ""} { dict set cells $cell pins $pin max_transition [expr {$value * $time_scale}] }
        }
        direction - function - clock - state_function -
        clock_gate_enable_pin - clock_gate_test_pin - clock_gate_clock_pin - clock_gate_out_pin {
          if {$group eq "pin" && $pin ne ""} { dict set cells $cell pins $pin $key $value }
        }
      }
    }
  }
}

proc tpi::liberty::time_scale {path text} {
  if {![regexp {^\s*1\s*(ps|ns|us)\s*$} $text -> unit]} {
    tpi::input_error "liberty: file '$path' has time_unit '$text', not 1ps, 1ns or 1us"
  }
  dict get {ps 1e-12 ns 1e-9 us 1e-6} $unit
}

# max_transition of a pin in seconds, the cell's library default where the
# pin gives none, or "" where neither is given
proc tpi::liberty::max_transition {master pin} {
  variable cells
  if {[dict exists $cells $master pins $pin max_transition]} {
    return [dict get $cells $master pins $pin max_transition]
  }
  if {[dict exists $cells $master default_max_transition]} {
    return [dict get $cells $master default_max_transition]
  }
  return ""
}

proc tpi::liberty::has_cell {master} {
  variable cells
  dict exists $cells $master
}

# function parser; bit r of a truth table is the value in row r
proc tpi::liberty::variable_table {index count} {
  set rows [expr {1 << $count}]
  set table 0
  for {set r 0} {$r < $rows} {incr r} {
    if {($r >> $index) & 1} { set table [expr {$table | (1 << $r)}] }
  }
  return $table
}

proc tpi::liberty::tokens {text} {
  set result {}
  set text [string trim $text]
  while {$text ne ""} {
    if {[regexp {^\s+} $text space]} {
      set text [string range $text [string length $space] end]
      lappend result SPACE
      continue
    }
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?} $text name]} {
      lappend result [list NAME $name]
      set text [string range $text [string length $name] end]
      continue
    }
    set char [string index $text 0]
    if {$char in {! ' * & + | ^ ( ) 0 1}} {
      lappend result $char
      set text [string range $text 1 end]
      continue
    }
    return -code error "unexpected character '$char'"
  }
  # a space is an AND only between two operands
  set cleaned {}
  set length [llength $result]
  for {set i 0} {$i < $length} {incr i} {
    set token [lindex $result $i]
    if {$token ne "SPACE"} { lappend cleaned $token; continue }
    set before [lindex $cleaned end]
    set after [lindex $result [expr {$i + 1}]]
    set ends [expr {[lindex $before 0] eq "NAME" || $before in {) ' 0 1}}]
    set starts [expr {[lindex $after 0] eq "NAME" || $after in {( ! 0 1}}]
    if {$ends && $starts} { lappend cleaned & }
  }
  return $cleaned
}

proc tpi::liberty::parse_function {text inputs} {
  variable parse_tokens
  variable parse_position
  variable parse_inputs
  variable parse_mask
  set parse_tokens [tokens $text]
  set parse_position 0
  set parse_inputs $inputs
  set parse_mask [expr {(1 << (1 << [llength $inputs])) - 1}]
  if {[llength $parse_tokens] == 0} { return -code error "empty function" }
  set table [parse_or]
  if {$parse_position != [llength $parse_tokens]} {
    return -code error "unexpected '[lindex $parse_tokens $parse_position]'"
  }
  return $table
}

proc tpi::liberty::peek {} {
  variable parse_tokens
  variable parse_position
  lindex $parse_tokens $parse_position
}

proc tpi::liberty::parse_or {} {
  variable parse_position
  set table [parse_xor]
  while {[peek] in {+ |}} {
    incr parse_position
    set table [expr {$table | [parse_xor]}]
  }
  return $table
}

proc tpi::liberty::parse_xor {} {
  variable parse_position
  set table [parse_and]
  while {[peek] eq "^"} {
    incr parse_position
    set table [expr {$table ^ [parse_and]}]
  }
  return $table
}

proc tpi::liberty::parse_and {} {
  variable parse_position
  set table [parse_unary]
  while {[peek] in {* &}} {
    incr parse_position
    set table [expr {$table & [parse_unary]}]
  }
  return $table
}

proc tpi::liberty::parse_unary {} {
  variable parse_position
  variable parse_tokens
  variable parse_inputs
  variable parse_mask
  set token [peek]
  incr parse_position
  if {$token eq "!"} {
    set table [expr {$parse_mask ^ [parse_unary]}]
  } elseif {$token eq "("} {
    set table [parse_or]
    if {[peek] ne ")"} { return -code error "missing ')'" }
    incr parse_position
  } elseif {$token eq "0"} {
    set table 0
  } elseif {$token eq "1"} {
    set table $parse_mask
  } elseif {[lindex $token 0] eq "NAME"} {
    set index [lsearch -exact $parse_inputs [lindex $token 1]]
    if {$index < 0} { return -code error "unknown pin '[lindex $token 1]'" }
    set table [variable_table $index [llength $parse_inputs]]
  } else {
    return -code error "unexpected '$token'"
  }
  while {[peek] eq "'"} {
    incr parse_position
    set table [expr {$parse_mask ^ $table}]
  }
  return $table
}

# cell classification
proc tpi::liberty::signal_pins {master direction} {
  variable cells
  set result {}
  dict for {pin facts} [dict get $cells $master pins] {
    if {[dict exists $facts direction] && [dict get $facts direction] eq $direction} {
      lappend result $pin
    }
  }
  return $result
}

proc tpi::liberty::cell_info {master} {
  variable cells
  variable info_cache
  if {[dict exists $info_cache $master]} { return [dict get $info_cache $master] }
  if {![dict exists $cells $master]} {
    # tap, fill and decap cells have no Liberty view and no signal pins
    set physical [expr {[catch {[ord::get_db] findMaster $master} object] ? "NULL" : $object}]
    if {$physical ne "NULL" && $physical ne ""} {
      set signals 0
      foreach mterm [$physical getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
      }
      if {$signals == 0} {
        set info [dict create kind filler inputs {} outputs {} functions {} pins {}]
        dict set info_cache $master $info
        return $info
      }
    }
    tpi::input_error "liberty: master '$master' is in no Liberty file"
  }
  set facts [dict get $cells $master]
  set inputs [signal_pins $master input]
  set outputs [signal_pins $master output]
  set functions {}
  foreach output $outputs {
    if {[dict exists $facts pins $output function]} {
      dict set functions $output [dict get $facts pins $output function]
    }
  }
  set info [dict create kind comb inputs $inputs outputs $outputs functions $functions pins {}]
  foreach pin [concat $inputs $outputs] {
    dict set info pins $pin [dict get $facts pins $pin direction]
  }

  if {[dict exists $facts clock_gating_integrated_cell]} {
    dict set info kind icg
    foreach pin $inputs {
      if {[dict exists $facts pins $pin clock_gate_enable_pin]} { dict set info enable $pin }
      if {[dict exists $facts pins $pin clock_gate_test_pin]} { dict set info test $pin }
      if {[dict exists $facts pins $pin clock_gate_clock_pin]} { dict set info clock $pin }
    }
    dict set info gclk [lindex $outputs 0]
    dict set info edge rise
    foreach key {enable clock} {
      if {![dict exists $info $key]} {
        tpi::input_error "liberty: clock gate '$master' has no clock_gate_${key}_pin"
      }
    }
  } elseif {[dict exists $facts sequential]} {
    set sequential [dict get $facts sequential]
    switch -- [dict get $sequential kind] {
      ff { set info [flop_info $master $info $sequential] }
      latch { set info [latch_info $master $info $sequential] }
      default {
        tpi::input_error "liberty: master '$master' has a statetable that is not a clock gate, which is not supported"
      }
    }
  } elseif {[dict exists $facts memory] || ([llength $outputs] > 0 && [dict size $functions] == 0 && [llength $inputs] > 0)} {
    dict set info kind macro
  } elseif {[llength $inputs] == 0 && [llength $outputs] == 0} {
    dict set info kind filler
  } elseif {[llength $inputs] == 0} {
    dict set info kind tie
    dict set info value [string trim [lindex [dict values $functions] 0]]
    if {[dict get $info value] ni {0 1}} {
      tpi::input_error "liberty: master '$master' pin '[lindex $outputs 0]' has no inputs and function '[dict get $info value]'"
    }
  } else {
    foreach output $outputs {
      if {![dict exists $functions $output]} {
        tpi::input_error "liberty: master '$master' pin '$output' has no function"
      }
      if {[catch {parse_function [dict get $functions $output] $inputs} message]} {
        tpi::input_error "liberty: cannot parse function of master '$master' pin '$output': $message"
      }
    }
  }
  dict set info_cache $master $info
  return $info
}

proc tpi::liberty::flop_info {master info sequential} {
  set names [dict get $sequential names]
  foreach key {clocked_on next_state} {
    if {![dict exists $sequential $key]} {
      tpi::input_error "liberty: master '$master' ff group has no $key"
    }
  }
  # a flop with an asynchronous clear or preset has no scan equivalent here
  foreach key {clear preset} {
    if {[dict exists $sequential $key]} { dict set info asynchronous $key }
  }
  set clocked [string map {" " ""} [dict get $sequential clocked_on]]
  set inputs [dict get $info inputs]
  if {[regexp {^!?\(?([A-Za-z_]\w*)\)?$} $clocked -> clock] && $clock in $inputs} {
    dict set info clock $clock
    dict set info edge [expr {[string index $clocked 0] eq "!" ? "fall" : "rise"}]
  } else {
    tpi::input_error "liberty: cannot parse clocked_on of master '$master' pin '[lindex [dict get $info outputs] 0]'"
  }
  dict set info kind flop
  set data_inputs [lsearch -all -inline -exact -not $inputs $clock]
  if {[dict exists $info asynchronous]} {
    foreach key {clear preset} {
      if {![dict exists $sequential $key]} { continue }
      regexp {[A-Za-z_]\w*} [dict get $sequential $key] pin
      set data_inputs [lsearch -all -inline -exact -not $data_inputs $pin]
    }
    dict set info data [lindex $data_inputs 0]
    dict set info q [lindex [dict get $info outputs] 0]
    return $info
  }
  if {[catch {parse_function [dict get $sequential next_state] $data_inputs} next]} {
    tpi::input_error "liberty: cannot parse next_state of master '$master': $next"
  }
  set count [llength $data_inputs]
  set mask [expr {(1 << (1 << $count)) - 1}]

  # mux-scan pins: next state follows SI (or its complement) when SE is 1
  # and does not depend on SI when SE is 0
  set inverting ""
  foreach se $data_inputs {
    set se_index [lsearch -exact $data_inputs $se]
    set when_one [cofactor $next $se_index 1 $count]
    set when_zero [cofactor $next $se_index 0 $count]
    foreach si $data_inputs {
      if {$si eq $se} { continue }
      set si_index [lsearch -exact $data_inputs $si]
      set si_table [variable_table $si_index $count]
      if {[depends $when_zero $si_index $count]} { continue }
      if {$when_one == $si_table || $when_one == ($mask ^ $si_table)} {
        dict set info scan_enable $se
        dict set info scan_in $si
        set next $when_zero
        set data_inputs [lsearch -all -inline -exact -not [lsearch -all -inline -exact -not $data_inputs $se] $si]
        break
      }
    }
    if {[dict exists $info scan_in]} { break }
  }

  # the D pin is the one data input the remaining next state follows
  set all_data [lsearch -all -inline -exact -not $inputs $clock]
  set count [llength $all_data]
  set mask [expr {(1 << (1 << $count)) - 1}]
  set polarity ""
  foreach pin $data_inputs {
    set table [variable_table [lsearch -exact $all_data $pin] $count]
    if {$next == $table} { dict set info data $pin; set polarity 0 }
    if {$next == ($mask ^ $table)} { dict set info data $pin; set polarity 1 }
  }
  if {$polarity eq ""} {
    tpi::input_error "liberty: flop master '$master' has a next_state that is not a plain D input (set, reset or enable pins are not supported)"
  }

  # output polarity against D
  set state [lindex $names 0]
  set complement [lindex $names 1]
  foreach output [dict get $info outputs] {
    set function [string map {" " "" ( "" ) ""} [dict get $info functions $output]]
    if {$function eq $state} {
      dict set info inverting $output $polarity
    } elseif {$function eq $complement || $function eq "!$state"} {
      dict set info inverting $output [expr {!$polarity}]
    } else {
      tpi::input_error "liberty: cannot parse function of master '$master' pin '$output'"
    }
  }
  dict set info q [lindex [dict get $info outputs] 0]
  return $info
}

proc tpi::liberty::latch_info {master info sequential} {
  foreach key {enable data_in} {
    if {![dict exists $sequential $key]} {
      tpi::input_error "liberty: master '$master' latch group has no $key"
    }
  }
  set enable [string map {" " ""} [dict get $sequential enable]]
  if {![regexp {^(!?)([A-Za-z_]\w*)$} $enable -> bang pin] || $pin ni [dict get $info inputs]} {
    tpi::input_error "liberty: cannot parse latch enable of master '$master'"
  }
  set data [string map {" " ""} [dict get $sequential data_in]]
  if {$data ni [dict get $info inputs]} {
    tpi::input_error "liberty: cannot parse latch data_in of master '$master'"
  }
  dict set info kind latch
  dict set info clock $pin
  dict set info level [expr {$bang eq "" ? "high" : "low"}]
  dict set info edge [expr {$bang eq "" ? "fall" : "rise"}]
  dict set info data $data
  dict set info q [lindex [dict get $info outputs] 0]
  return $info
}

proc tpi::liberty::cofactor {table index value count} {
  set rows [expr {1 << $count}]
  set shift [expr {1 << $index}]
  set select [variable_table $index $count]
  set mask [expr {(1 << $rows) - 1}]
  if {$value} {
    set part [expr {$table & $select}]
    return [expr {$part | ($part >> $shift)}]
  }
  set part [expr {$table & ($mask ^ $select)}]
  return [expr {($part | ($part << $shift)) & $mask}]
}

proc tpi::liberty::depends {table index count} {
  expr {[cofactor $table $index 0 $count] != [cofactor $table $index 1 $count]}
}

# scan equivalent: same edge, flavour and polarity, nearest drive
proc tpi::liberty::drive {master} {
  if {[regexp {x(\d+)(p(\d+))?} $master -> whole - fraction]} {
    return [expr {$whole + ($fraction eq "" ? 0 : "0.$fraction")}]
  }
  return 0
}

proc tpi::liberty::scan_equivalent {master} {
  variable cells
  set info [cell_info $master]
  if {[dict get $info kind] ne "flop" || [dict exists $info asynchronous]} { return "" }
  if {[dict exists $info scan_in]} { return $master }
  regexp {(_[^_]*_[^_]*_[^_]*)$} $master -> suffix
  if {![info exists suffix]} { set suffix "" }
  set output [dict get $info q]
  set inverting [dict get $info inverting $output]
  set best ""
  set best_distance ""
  foreach candidate [dict keys $cells] {
    if {$suffix ne "" && ![string match *$suffix $candidate]} { continue }
    if {[catch {cell_info $candidate} other]} { continue }
    if {[dict get $other kind] ne "flop" || ![dict exists $other scan_in]} { continue }
    if {[dict get $other edge] ne [dict get $info edge]} { continue }
    if {[llength [dict get $other outputs]] != 1} { continue }
    if {[dict get $other inverting [dict get $other q]] != $inverting} { continue }
    set distance [expr {abs([drive $candidate] - [drive $master])}]
    if {[drive $candidate] < [drive $master]} { set distance [expr {$distance + 100}] }
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# 1-probability and sensitisation expressions over $p0, $p1, ...
proc tpi::liberty::cell_model {master} {
  variable model_cache
  if {[dict exists $model_cache $master]} { return [dict get $model_cache $master] }
  set info [cell_info $master]
  set inputs [dict get $info inputs]
  set count [llength $inputs]
  set model [dict create inputs $inputs outputs {} probability {} sensitisation {}]
  if {[dict get $info kind] ne "comb"} {
    dict set model_cache $master $model
    return $model
  }
  foreach output [dict get $info outputs] {
    set table [parse_function [dict get $info functions $output] $inputs]
    dict lappend model outputs $output
    dict set model probability $output [probability_expression $table $count]
    for {set i 0} {$i < $count} {incr i} {
      set difference [expr {[cofactor $table $i 0 $count] ^ [cofactor $table $i 1 $count]}]
      dict set model sensitisation $output [lindex $inputs $i] [probability_expression $difference $count]
    }
  }
  dict set model_cache $master $model
  return $model
}

proc tpi::liberty::probability_expression {table count} {
  variable probability_memo
  set key "$count:$table"
  if {![dict exists $probability_memo $key]} {
    set support {}
    for {set i 0} {$i < $count} {incr i} {
      if {[depends $table $i $count]} { lappend support $i }
    }
    dict set probability_memo $key [simplify [expression $table $support $count]]
  }
  return [dict get $probability_memo $key]
}

proc tpi::liberty::exists_over {table indices count} {
  foreach index $indices {
    set table [expr {[cofactor $table $index 0 $count] | [cofactor $table $index 1 $count]}]
  }
  return $table
}

proc tpi::liberty::forall_over {table indices count} {
  foreach index $indices {
    set table [expr {[cofactor $table $index 0 $count] & [cofactor $table $index 1 $count]}]
  }
  return $table
}

proc tpi::liberty::constant_over {table indices count} {
  foreach index $indices { set table [cofactor $table $index 0 $count] }
  return $table
}

# Read-once parts use the product rules for AND, OR and XOR of disjoint
# supports, and whatever does not decompose is expanded on its truth table.
proc tpi::liberty::expression {table support count} {
  set mask [expr {(1 << (1 << $count)) - 1}]
  if {$table == 0} { return 0.0 }
  if {$table == $mask} { return 1.0 }
  if {[llength $support] == 1} {
    set index [lindex $support 0]
    if {$table == [variable_table $index $count]} { return "\$p$index" }
    return "(1.0-\$p$index)"
  }
  set first [lindex $support 0]
  set rest [lrange $support 1 end]
  set others [llength $rest]
  for {set choice 0} {$choice < (1 << $others) - 1} {incr choice} {
    set left [list $first]
    set right {}
    for {set i 0} {$i < $others} {incr i} {
      if {($choice >> $i) & 1} { lappend left [lindex $rest $i] } else { lappend right [lindex $rest $i] }
    }
    set g [exists_over $table $right $count]
    set h [exists_over $table $left $count]
    if {$table == ($g & $h)} {
      return "([probability_expression $g $count]*[probability_expression $h $count])"
    }
    set g [forall_over $table $right $count]
    set h [forall_over $table $left $count]
    if {$table == ($g | $h)} {
      return "(1.0-(1.0-[probability_expression $g $count])*(1.0-[probability_expression $h $count]))"
    }
    set g [constant_over $table $right $count]
    set h [constant_over $table $left $count]
    set c [constant_over $table $support $count]
    if {$table == ($g ^ $h ^ $c)} {
      set a [probability_expression $g $count]
      set b [probability_expression [expr {$h ^ $c}] $count]
      return "($a*(1.0-$b)+$b*(1.0-$a))"
    }
  }
  set one [cofactor $table $first 1 $count]
  set zero [cofactor $table $first 0 $count]
  return "(\$p$first*[probability_expression $one $count]+(1.0-\$p$first)*[probability_expression $zero $count])"
}

proc tpi::liberty::simplify {text} {
  while {[regsub -all {\(1\.0-\(1\.0-(\$p\d+)\)\)} $text {\1} text]} {}
  return $text
}
