# fault operators on one line of text; each returns the mutated line, or the line itself where it does not apply

namespace eval mutant {
  variable operators {
    negate_condition
    swap_comparison
    off_by_one
    swap_latch
    swap_edge
    swap_and_or
    swap_scan_pins
    delete_line
    drop_case_analysis
    scale_period
    flip_constant
  }
}

# first match of a regular expression replaced by a mapped text
proc mutant::replace_first {line pattern map} {
  if {![regexp -indices -- $pattern $line range]} { return $line }
  lassign $range first last
  set found [string range $line $first $last]
  if {![dict exists $map $found]} { return $line }
  return [string replace $line $first $last [dict get $map $found]]
}

proc mutant::apply {operator line file} {
  set sdc [string match *.sdc $file]
  set tcl [string match *.tcl $file]
  switch $operator {
    negate_condition {
      if {!$tcl} { return $line }
      if {![regexp -indices {\m(if|elseif|while) \{} $line range]} { return $line }
      set open [lindex $range 1]
      set depth 0
      for {set i $open} {$i < [string length $line]} {incr i} {
        set c [string index $line $i]
        if {$c eq "\{"} { incr depth }
        if {$c eq "\}"} {
          incr depth -1
          if {$depth == 0} {
            set condition [string range $line [expr {$open + 1}] [expr {$i - 1}]]
            return [string replace $line $open $i "{!($condition)}"]
          }
        }
      }
      return $line
    }
    swap_comparison {
      return [replace_first $line { (==|!=|<=|>=|<|>|eq|ne) } {" == " " != " " != " " == " " <= " " > " " >= " " < " " < " " >= " " > " " <= " " eq " " ne " " ne " " eq "}]
    }
    off_by_one {
      if {![regexp -indices {(?:^|[^\w.$])(\d+)(?![\w.])} $line -> range]} { return $line }
      lassign $range first last
      set value [string range $line $first $last]
      return [string replace $line $first $last [expr {$value + 1}]]
    }
    swap_latch {
      return [replace_first $line {DHL|DLL} {DHL DLL DLL DHL}]
    }
    swap_edge {
      return [replace_first $line {\m(rise|fall|posedge|negedge)\M} {rise fall fall rise posedge negedge negedge posedge}]
    }
    swap_and_or {
      return [replace_first $line {&&|\|\||\mNAND2|\mNOR2|\mAND2|\mOR2|\mand\M|\mor\M} {&& || || && NAND2 NOR2 NOR2 NAND2 AND2 OR2 OR2 AND2 and or or and}]
    }
    swap_scan_pins {
      return [replace_first $line {\m(SI|D)\M} {SI D D SI}]
    }
    delete_line {
      if {$sdc || [string trim $line] eq "" || [regexp {[\{\\]\s*$} $line] || [regexp {^\s*\}} $line]} { return $line }
      set balance 0
      foreach c [split $line ""] {
        if {$c eq "\{" || $c eq "("} { incr balance }
        if {$c eq "\}" || $c eq ")"} { incr balance -1 }
      }
      if {$balance != 0} { return $line }
      regexp {^(\s*)} $line -> indent
      switch -glob -- $file {
        *.py {
          if {[regexp {:\s*$} $line]} { return $line }
          return "${indent}pass  # mutant: line removed"
        }
        *.v - *.sv - *.cpp - *.h { return "${indent}// mutant: line removed" }
        default { return "${indent}# mutant: line removed" }
      }
    }
    drop_case_analysis {
      if {!$sdc || ![string match *set_case_analysis* $line]} { return $line }
      return "# mutant: case analysis removed"
    }
    scale_period {
      if {![regexp -indices {\-period\s+([0-9.]+)} $line -> range]} { return $line }
      lassign $range first last
      return [string replace $line $first $last [expr {2 * [string range $line $first $last]}]]
    }
    flip_constant {
      return [replace_first $line {set_case_analysis [01]|1'b[01]} {"set_case_analysis 0" "set_case_analysis 1" "set_case_analysis 1" "set_case_analysis 0" 1'b0 1'b1 1'b1 1'b0}]
    }
  }
  return -code error "unknown operator $operator"
}

proc mutant::applicable {line file} {
  variable operators
  set found {}
  if {[regexp {^\s*(#|//)} $line] || [string trim $line] eq ""} { return {} }
  foreach operator $operators {
    if {[apply $operator $line $file] ne $line} { lappend found $operator }
  }
  return $found
}
