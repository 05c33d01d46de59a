# ---------------------------------------------------------------
# budget_table.tcl  Partition port budgets rebuilt from flat slack
# ---------------------------------------------------------------

set groups {func {s_ n_ cfg_ evt_ err_} scan {scan_}}
set copies {u_port0 u_port1 u_port2 u_port3}

proc fail {message} {
  puts "BUDGETS FAIL: $message"
  exit 1
}

# ---------------------------------------------------------------
# Arguments
# ---------------------------------------------------------------
set rst     ""
set csv     ""
set layouts "unnamed layouts"
set runs    {}
set rest    $argv
while {[llength $rest]} {
  set rest [lassign $rest option]
  switch -- $option {
    -rst     { set rest [lassign $rest rst] }
    -csv     { set rest [lassign $rest csv] }
    -layouts { set rest [lassign $rest layouts] }
    -run {
      if {[llength $rest] < 4} {
        fail "-run needs MODE CHECK PARTITION_RESULT FLAT_RESULT"
      }
      set rest [lassign $rest mode check own flat]
      if {![dict exists $groups $mode] || $check ni {setup hold}} {
        fail "-run $mode $check: unknown mode or check"
      }
      dict set runs $mode $check [list $own $flat]
    }
    default { fail "unknown argument $option" }
  }
}
if {![dict size $runs]} {
  fail "no -run given"
}

# ---------------------------------------------------------------
# Results of the sta runs
# ---------------------------------------------------------------
# {period P planned {PORT {max V min V}} pins {{COPY PORT CELL_PIN} {DIRECTION SETUP HOLD}}}
proc read_result {file run mode} {
  if {![file readable $file]} {
    fail "$file not found"
  }
  set handle [open $file r]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set result [dict create period "" planned {} pins {}]
  set count 0
  set ended ""
  foreach line $lines {
    if {[catch {lindex $line 0} kind] || $ended ne ""} {
      fail "unparsed line in $file: $line"
    }
    switch -- $kind {
      run {
        lassign $line - name run_mode corner
        if {$name ne $run || $run_mode ne $mode || [llength $line] != 4} {
          fail "$file holds a $name run of mode $run_mode, not a $run run of mode $mode"
        }
        dict set result corner $corner
      }
      period {
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
          fail "unparsed line in $file: $line"
        }
        dict set result period [lindex $line 1]
      }
      planned {
        lassign $line - port side value
        if {[llength $line] != 4 || $side ni {max min} || ![string is double -strict $value]} {
          fail "unparsed line in $file: $line"
        }
        dict set result planned $port $side $value
      }
      pin {
        lassign $line - copy port direction cell_pin setup hold
        if {[llength $line] != 7 || $direction ni {input output}} {
          fail "unparsed line in $file: $line"
        }
        foreach slack [list $setup $hold] {
          if {$slack ne "none" && ![string is double -strict $slack]} {
            fail "unparsed line in $file: $line"
          }
        }
        dict set result pins [list $copy $port $cell_pin] [list $direction $setup $hold]
        incr count
      }
      end {
        set ended [lindex $line 1]
      }
      default {
        fail "unparsed line in $file: $line"
      }
    }
  }
  if {$ended eq "" || $ended != $count} {
    fail "$file is incomplete ($count pin lines, end mark '$ended')"
  }
  if {$run eq "partition" && ([dict get $result period] eq "" || ![dict size [dict get $result planned]])} {
    fail "$file holds no clock period or no planned port delays"
  }
  return $result
}

# ---------------------------------------------------------------
# Rebuilt budgets
# ---------------------------------------------------------------
# A rebuilt budget is the port delay that gives the partition's own
# run the slack that the flat run finds at the same boundary cell:
#   outside (setup) = planned -max + own setup slack - flat setup slack
#   earliest (hold) = planned -min + flat hold slack - own hold slack
# The partition's SDC counts its delays from the mean clock arrival at
# its registers (-reference_pin). Both runs time the same registers
# behind the same tree, so the tree below the partition's clock pin
# cancels and the figures keep the SDC's reference. The difference is
# the top's share of the path and the clock's arrival at the clock pin
# (H-tree in the flat run, the SDC's driving cell in the own run), so
# the top's clock-to-output or setup, the H-tree's derate and CRPR all
# count as outside delay.
set rows     {}
set failures {}
dict for {mode checks} $runs {
  dict for {check files} $checks {
    lassign $files own_file flat_file
    set own  [read_result $own_file partition $mode]
    set flat [read_result $flat_file flat $mode]
    set period [dict get $own period]
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set slack_index [expr {$check eq "setup" ? 1 : 2}]

    foreach group [dict get $groups $mode] {
      foreach copy $copies {
        set group_ports 0
        foreach direction {input output} {
          set present 0
          set worst ""
          set timed 0
          dict for {key value} [dict get $own pins] {
            lassign $key - port cell_pin
            lassign $value own_direction
            if {![string match $group* $port] || $own_direction ne $direction} continue
            if {![dict exists $own planned $port $side]} continue
            incr present
            set flat_key [list $copy $port $cell_pin]
            if {![dict exists $flat pins $flat_key]} {
              fail "$flat_file lacks $copy/$cell_pin ($port)"
            }
            set own_slack  [lindex $value $slack_index]
            set flat_slack [lindex [dict get $flat pins $flat_key] $slack_index]
            if {$own_slack eq "none" || $flat_slack eq "none"} continue
            incr timed
            set planned [dict get $own planned $port $side]
            if {$check eq "setup"} {
              set rebuilt [expr {$planned + $own_slack - $flat_slack}]
              set short [expr {$rebuilt - $planned}]
            } else {
              set rebuilt [expr {$planned + $flat_slack - $own_slack}]
              set short [expr {$planned - $rebuilt}]
            }
            if {$worst eq "" || $short > [lindex $worst 0]} {
              set worst [list $short $planned $rebuilt $copy/$cell_pin]
            }
          }
          if {!$present} continue
          incr group_ports $present
          set key [list $mode $group $copy $direction]
          if {!$timed} {
            lappend failures "$mode $check $group [dict get {input in output out} $direction] $copy: no timed path"
            dict set rows $key $check [list "" "" "" $period 0]
            continue
          }
          lassign $worst short planned rebuilt pin
          dict set rows $key $check [list $planned $rebuilt $pin $period $timed]
          if {$short > 0} {
            set measure [dict get {setup,input "outside delay" setup,output "outside delay"
              hold,input "earliest arrival" hold,output "shortest outside delay"} $check,$direction]
            lappend failures [format "%s %s %s %s %s: %s %.1f ps against the planned %.1f ps (%s)" \
              $mode $check $group [dict get {input in output out} $direction] $copy $measure $rebuilt $planned $pin]
          }
        }
        if {!$group_ports} {
          fail "$own_file lists no $group port with a planned -$side delay"
        }
      }
    }
  }
}

# ---------------------------------------------------------------
# Table
# ---------------------------------------------------------------
proc figure {value} {
  return [expr {$value eq "" ? "" : [format %.1f $value]}]
}

set columns {Mode Ports Copy Direction "Outside, planned" "Outside, rebuilt" "Inside, planned" "Inside, rebuilt" "Hold min, planned" "Hold min, rebuilt"}
set table {}
set records {}
dict for {key checks} $rows {
  lassign $key mode group copy direction
  set setup [expr {[dict exists $checks setup] ? [dict get $checks setup] : {"" "" "" "" 0}}]
  set hold  [expr {[dict exists $checks hold]  ? [dict get $checks hold]  : {"" "" "" "" 0}}]
  lassign $setup planned rebuilt setup_pin period setup_timed
  lassign $hold min_planned earliest hold_pin hold_period hold_timed
  if {$period eq ""} {
    set period $hold_period
  }
  set inside_planned [expr {$planned eq "" ? "" : $period - $planned}]
  set inside_rebuilt [expr {$rebuilt eq "" ? "" : $period - $rebuilt}]
  set way [dict get {input in output out} $direction]
  lappend table [list $mode "``$group*``" $copy $way [figure $planned] [figure $rebuilt] \
    [figure $inside_planned] [figure $inside_rebuilt] [figure $min_planned] [figure $earliest]]
  lappend records [join [list $mode $group $copy $way [figure $period] [figure $planned] [figure $rebuilt] \
    [figure $inside_planned] [figure $inside_rebuilt] $setup_pin $setup_timed \
    [figure $min_planned] [figure $earliest] $hold_pin $hold_timed] ,]
}

if {$rst ne ""} {
  set widths {}
  foreach column $columns {
    lappend widths [string length $column]
  }
  foreach row $table {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  proc table_line {cells widths} {
    set text {}
    foreach cell $cells width $widths {
      lappend text [format "%-*s" $width $cell]
    }
    return "   [string trimright [join $text "  "]]"
  }
  set handle [open $rst w]
  puts $handle ".. Generated by scripts/budget_table.tcl (make budgets). Do not edit."
  puts $handle ""
  puts $handle ".. table:: Partition port budgets, planned and rebuilt from the layouts of $layouts (ps)"
  puts $handle ""
  puts $handle "   $rule"
  puts $handle [table_line $columns $widths]
  puts $handle "   $rule"
  foreach row $table {
    puts $handle [table_line $row $widths]
  }
  puts $handle "   $rule"
  close $handle
}

if {$csv ne ""} {
  set handle [open $csv w]
  puts $handle "# Generated by scripts/budget_table.tcl (make budgets), layouts of $layouts"
  puts $handle "mode,ports,copy,direction,period_ps,planned_ps,outside_ps,inside_planned_ps,inside_ps,setup_pin,setup_pins_timed,min_planned_ps,earliest_ps,hold_pin,hold_pins_timed"
  foreach record $records {
    puts $handle $record
  }
  close $handle
}

# ---------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------
if {[llength $failures]} {
  foreach failure $failures {
    puts "BUDGETS FAIL $failure"
  }
  exit 1
}
puts "BUDGETS PASS: [dict size $rows] port groups over [llength $copies] copies within their planned budgets"
