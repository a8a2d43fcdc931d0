namespace eval tpi::checks {}

proc tpi::checks::load_design {settings} {
  # physical views
  foreach path [dict get $settings lef] {
    if {[catch {read_lef $path} message]} {
      tpi::input_error "lef: file '$path' cannot be read: [lindex [split $message \n] 0]"
    }
  }

  set odb [dict get $settings odb]
  if {[catch {read_db $odb} message]} {
    tpi::input_error "odb: file '$odb' cannot be read: [lindex [split $message \n] 0]"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    tpi::input_error "odb: file '$odb' holds no block"
  }
  if {[$block getName] ne [dict get $settings design]} {
    tpi::input_error "odb: file '$odb' holds block '[$block getName]', not design '[dict get $settings design]'"
  }

  # read_db drops the libraries read before it, so a LEF file that holds a
  # master missing from the database (a faster flavour, say) is read again
  foreach path [dict get $settings lef] {
    set missing 0
    foreach name [lef_macros $path] {
      if {[[ord::get_db] findMaster $name] eq "NULL"} { set missing 1 }
    }
    if {!$missing} { continue }
    if {[catch {read_lef -library $path} message]} {
      tpi::input_error "lef: file '$path' cannot be read into the database: [lindex [split $message \n] 0]"
    }
  }

  set masters [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]]

  # cell functions of every master used, checked at each corner
  foreach key {liberty_fast liberty_slow} {
    set tpi::liberty::cells {}
    set tpi::liberty::info_cache {}
    set tpi::liberty::model_cache {}
    tpi::liberty::load_files [dict get $settings $key]
    foreach master $masters {
      set physical [[[ord::get_db] findMaster $master] isBlock]
      if {![tpi::liberty::has_cell $master]} {
        if {$physical || [no_signal_pins $master]} { continue }
        tpi::input_error "liberty: master '$master' is in no $key file"
      }
      set info [tpi::liberty::cell_info $master]
      if {[dict get $info kind] eq "comb"} { tpi::liberty::cell_model $master }
    }
  }
  foreach master $masters {
    if {![tpi::liberty::has_cell $master]} { continue }
    set info [tpi::liberty::cell_info $master]
    if {[dict get $info kind] eq "flop" && [tpi::liberty::scan_equivalent $master] eq ""} {
      set example ""
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { set example [$inst getName]; break }
      }
      tpi::input_error "liberty: flop master '$master' (instance '$example') has no scan equivalent"
    }
  }

  # a flavour without masters would leave every new cell RVT unnoticed
  foreach cell [lsort [dict keys $tpi::liberty::cells]] {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} { continue }
    if {[[ord::get_db] findMaster $cell] ne "NULL"} { continue }
    tpi::input_error "lef: the Liberty files give flavour [dict get {R RVT L LVT SL SLVT} $flavour], but its master '$cell' is in neither the database nor the lef files"
  }

  # timing views, both corners, once their functions are known to parse
  foreach key {liberty_slow liberty_fast} {
    foreach path [dict get $settings $key] {
      if {[catch {read_liberty $path} message]} {
        tpi::input_error "liberty: file '$path' ($key) cannot be read: [lindex [split $message \n] 0]"
      }
    }
  }

  foreach key {lockup_high lockup_low} {
    set master [dict get $settings $key]
    if {![tpi::liberty::has_cell $master] || [dict get [tpi::liberty::cell_info $master] kind] ne "latch"} {
      tpi::input_error "settings: key '$key' names '$master', which is no latch in the Liberty files"
    }
  }

  compare_verilog $settings $block
  set flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[tpi::liberty::has_cell $master] && [dict get [tpi::liberty::cell_info $master] kind] eq "flop"} { incr flops }
  }
  if {[dict get $settings chains] > $flops} {
    tpi::input_error "settings: $flops scan flops cannot fill [dict get $settings chains] chains"
  }
  check_ports $settings $block

  # modes, model and clocks
  tpi::timing::load_modes $settings
  tpi::netlist::build $settings
  tpi::timing::shift_case $settings
  tpi::timing::check_clocks $settings

  if {[dict get $settings scandef] ne ""} {
    check_scandef $settings $block
  }
}

proc tpi::checks::lef_macros {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  lmap {line name} [regexp -all -inline -line {^\s*MACRO\s+(\S+)} $text] { set name }
}

proc tpi::checks::no_signal_pins {master} {
  set object [[ord::get_db] findMaster $master]
  foreach mterm [$object getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { return 0 }
  }
  return 1
}

proc tpi::checks::check_ports {settings block} {
  set ports {}
  foreach bterm [$block getBTerms] { dict set ports [string map {\\ ""} [$bterm getName]] [$bterm getIoType] }
  set chains [dict get $settings chains]
  foreach {key direction} {scan_in INPUT scan_out OUTPUT} {
    set bus [dict get $settings $key]
    for {set i 0} {$i < $chains} {incr i} {
      set name "$bus\[$i\]"
      if {![dict exists $ports $name] && $chains == 1 && [dict exists $ports $bus]} { set name $bus }
      if {![dict exists $ports $name]} {
        tpi::input_error "odb: scan port '$bus\[$i\]' for chain $i of $chains is missing"
      }
      if {[dict get $ports $name] ne $direction} {
        tpi::input_error "odb: scan port '$name' is not an [string tolower $direction]"
      }
    }
  }
  foreach key {scan_enable test_mode} {
    set name [dict get $settings $key]
    if {![dict exists $ports $name] || [dict get $ports $name] ne "INPUT"} {
      tpi::input_error "odb: input port '$name' named by setting '$key' is missing"
    }
  }
}

# structural Verilog as Yosys and OpenROAD write it: one module, whole-net
# assigns and named pin connections
proc tpi::checks::verilog_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return [string map {" " ""} $text]
}

proc tpi::checks::read_verilog_netlist {path design} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all -line {//.*$} $text " " text
  set start [regexp -indices "module\\s+\\\\?[string map {\[ \\\[ \] \\\]} $design]\\s*\\(" $text where]
  if {!$start} {
    tpi::input_error "verilog: file '$path' has no module '$design'"
  }
  set text [string range $text [lindex $where 0] end]
  set end [string first endmodule $text]
  if {$end < 0} { tpi::input_error "verilog: module '$design' in '$path' has no endmodule" }
  set text [string range $text 0 [expr {$end - 1}]]

  set instances {}
  set aliases {}
  set statements [split $text ";"]
  set first 1
  foreach statement $statements {
    set statement [string trim $statement]
    if {$statement eq ""} { continue }
    if {$first} { set first 0; continue }
    if {[regexp {^(input|output|inout|wire|reg|tri)\M} $statement]} { continue }
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
      if {[regexp {[{}?:&|~^]} "$left $right"]} {
        tpi::input_error "verilog: unsupported assign '$statement' in '$path'"
      }
      lappend aliases [verilog_name $left] [verilog_name $right]
      continue
    }
    if {![regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*)\)$} $statement -> master name body]} {
      tpi::input_error "verilog: cannot read statement '[string range $statement 0 80]' in '$path'"
    }
    set pins {}
    foreach connection [regexp -all -inline {\.\s*(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*(?:\\\S+\s|\{[^{}]*\}|[^(){}]*?)\s*\)} $body] {
      regexp {\.\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $connection -> pin net
      set net [string trim $net]
      if {$net eq ""} { continue }
      if {[regexp {^\{(.*)\}$} $net -> items]} {
        set bits {}
        foreach item [split $items ,] { lappend bits [verilog_name $item] }
        dict set pins [verilog_name $pin] [list concat $bits]
      } elseif {[regexp {[{}]} $net]} {
        tpi::input_error "verilog: instance '[verilog_name $name]' pin '$pin' has an unsupported connection '$net'"
      } else {
        dict set pins [verilog_name $pin] [list net [verilog_name $net]]
      }
    }
    dict set instances [verilog_name $name] [list [verilog_name $master] $pins]
  }
  return [list $instances $aliases]
}

# net of one pin bit, where a bus pin may be connected whole or by a
# concatenation listed from its top bit
proc tpi::checks::pin_connection {pins pin} {
  if {[dict exists $pins $pin]} {
    lassign [dict get $pins $pin] form value
    return [expr {$form eq "net" ? $value : ""}]
  }
  if {![regexp {^(.*)\[(\d+)\]$} $pin -> bus bit] || ![dict exists $pins $bus]} { return "" }
  lassign [dict get $pins $bus] form value
  if {$form eq "net"} { return "$value\[$bit\]" }
  set index [expr {[llength $value] - 1 - $bit}]
  if {$index < 0} { return "" }
  return [lindex $value $index]
}

proc tpi::checks::find_root {parent_var name} {
  upvar 1 $parent_var parent
  while {[info exists parent($name)] && $parent($name) ne $name} {
    set name $parent($name)
  }
  return $name
}

proc tpi::checks::compare_verilog {settings block} {
  set path [dict get $settings verilog]
  lassign [read_verilog_netlist $path [dict get $settings design]] instances aliases

  # nets joined by assigns
  array set parent {}
  foreach {left right} $aliases {
    set a [find_root parent $left]
    set b [find_root parent $right]
    if {$a ne $b} { set parent($a) $b }
  }

  # every instance in both, with the same master
  set seen {}
  set groups {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set plain [string map {\\ ""} $name]
    if {![dict exists $instances $plain]} {
      if {[no_signal_pins $master]} { continue }
      tpi::input_error "verilog: instance '$plain' of the database is missing from '$path'"
    }
    lassign [dict get $instances $plain] vmaster vpins
    if {$vmaster ne $master} {
      tpi::input_error "verilog: instance '$plain' is '$vmaster' in '$path' but '$master' in the database"
    }
    dict set seen $plain 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} { continue }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set dbnet [expr {$net eq "NULL" ? "" : [string map {\\ ""} [$net getName]]}]
      set vnet [pin_connection $vpins $pin]
      if {$vnet ne ""} { set vnet [find_root parent $vnet] }
      if {($dbnet eq "") != ($vnet eq "")} {
        tpi::input_error "verilog: instance '$plain' pin '$pin' is connected in only one of '$path' and the database"
      }
      if {$dbnet eq ""} { continue }
      if {[regexp {^1'b[01]$} $vnet]} {
        tpi::input_error "verilog: instance '$plain' pin '$pin' is tied to a constant in '$path'"
      }
      dict lappend groups $vnet [list $dbnet "$plain/$pin"]
    }
  }
  dict for {name -} $instances {
    if {![dict exists $seen $name]} {
      tpi::input_error "verilog: instance '$name' of '$path' is missing from the database"
    }
  }

  # the same pins meet on every net
  set owner {}
  dict for {vnet members} $groups {
    set dbnet [lindex $members 0 0]
    foreach member $members {
      lassign $member other pin
      if {$other ne $dbnet} {
        tpi::input_error "verilog: instance '[lindex [split $pin /] 0]' pin '[lindex [split $pin /] end]' is on net '$vnet' with '[lindex $members 0 1]' in '$path', but not in the database"
      }
    }
    if {[dict exists $owner $dbnet]} {
      set pin [lindex $members 0 1]
      tpi::input_error "verilog: instance '[lindex [split $pin /] 0]' pin '[lindex [split $pin /] end]' is on one database net with pins of two nets of '$path'"
    }
    dict set owner $dbnet $vnet
  }
}

# SCANDEF against the traced scan connections
proc tpi::checks::read_scandef {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  regsub -all -line {#.*$} $text "" text
  set begin [string first SCANCHAINS $text]
  if {$begin < 0} { tpi::input_error "scandef: file '$path' has no SCANCHAINS section" }
  set text [string range $text $begin end]
  set chains {}
  foreach statement [lrange [split $text ";"] 1 end] {
    set words [regexp -all -inline {\S+} $statement]
    if {[lindex $words 0] ne "-"} { continue }
    set name [lindex $words 1]
    set chain [dict create start {} stop {} elements {}]
    set section ""
    for {set i 2} {$i < [llength $words]} {incr i} {
      set word [lindex $words $i]
      if {$word eq "+"} {
        set section [lindex $words [incr i]]
        if {$section in {START STOP}} {
          set first [lindex $words [incr i]]
          if {$first eq "PIN"} {
            dict set chain [string tolower $section] [list PIN [lindex $words [incr i]]]
          } else {
            dict set chain [string tolower $section] [list $first [lindex $words [incr i]]]
          }
        } elseif {$section eq "PARTITION"} {
          incr i
          if {[lindex $words [expr {$i + 1}]] eq "MAXBITS"} { incr i 2 }
        }
        continue
      }
      if {$section in {FLOATING ORDERED}} {
        if {$word eq "("} {
          set direction [lindex $words [incr i]]
          set pin [lindex $words [incr i]]
          incr i
          set element [lindex [dict get $chain elements] end]
          dict set element [string tolower $direction] $pin
          dict set chain elements [lreplace [dict get $chain elements] end end $element]
        } else {
          dict lappend chain elements [dict create inst $word]
        }
      }
    }
    dict set chains $name $chain
  }
  return $chains
}

proc tpi::checks::check_scandef {settings block} {
  set path [dict get $settings scandef]
  set chains [read_scandef $path]

  # every element and pin exists before any chain is traced
  foreach {name chain} $chains {
    foreach element [dict get $chain elements] {
      set inst [$block findInst [dict get $element inst]]
      if {$inst eq "NULL"} {
        tpi::input_error "scandef: chain '$name' element '[dict get $element inst]' is missing from the database"
      }
      foreach key {in out} {
        if {![dict exists $element $key]} { continue }
        if {[$inst findITerm [dict get $element $key]] eq "NULL"} {
          tpi::input_error "scandef: chain '$name' element '[dict get $element inst]' has no pin '[dict get $element $key]'"
        }
      }
    }
  }

  # each element's scan input comes from the chain's start or another element
  foreach {name chain} $chains {
    set members {}
    foreach element [dict get $chain elements] { dict set members [dict get $element inst] 1 }
    set start [dict get $chain start]
    if {[llength $start]} { dict set members [lindex $start 1 end] 1 }
    if {[llength $start] && [lindex $start 0] ne "PIN"} { dict set members [lindex $start 0] 1 }
    foreach element [dict get $chain elements] {
      set inst [dict get $element inst]
      if {![dict exists $element in]} { continue }
      set source [lindex [scan_source $block $inst [dict get $element in]] 0]
      if {$source eq "" || ![dict exists $members $source]} {
        tpi::input_error "scandef: chain '$name' element '$inst' is driven from '$source', which is not in the chain"
      }
    }
  }
}

# instance (or port) that drives a pin through buffers and inverters
proc tpi::checks::scan_source {block inst pin} {
  set net [[$block findInst $inst] findITerm $pin]
  set net [$net getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return {} }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    set info [tpi::liberty::cell_info $master]
    if {[dict get $info kind] eq "comb" && [llength [dict get $info inputs]] == 1} {
      set net [[$cell findITerm [lindex [dict get $info inputs] 0]] getNet]
      continue
    }
    return [list [$cell getName] [[$driver getMTerm] getName]]
  }
  return {}
}
