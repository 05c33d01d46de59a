# ---------------------------------------------------------------
# chain_leaf_hop.tcl  Chain 0 with flops of two leaves swapped
# ---------------------------------------------------------------
# Where chain 0 passes from one leaf to the next, the last flop of the
# first leaf trades places with the first flop of the next, so that the
# chain enters the next leaf twice.
set case_block [ord::get_db_block]

proc case_next {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match {[BH][UB]*} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc case_leaf {inst} {
  return [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
}

set case_order {}
set case_net [[$case_block findBTerm "scan_in\[0\]"] getNet]
while {[llength $case_order] < 2000} {
  set case_flop [case_next $case_net]
  if {$case_flop eq ""} break
  lappend case_order $case_flop
  set case_net [[$case_flop findITerm QN] getNet]
}

set case_swapped 0
for {set case_index 1} {$case_index + 2 < [llength $case_order]} {incr case_index} {
  lassign [lrange $case_order [expr {$case_index - 1}] [expr {$case_index + 2}]] before first second after
  if {[case_leaf $first] ne [case_leaf $second] && [case_leaf $second] eq [case_leaf $after]} {
    foreach {inst net} [list $second [[$before findITerm QN] getNet] \
                             $first  [[$second findITerm QN] getNet] \
                             $after  [[$first findITerm QN] getNet]] {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $net
    }
    puts "case: [$first getName] and [$second getName] swapped in chain 0"
    set case_swapped 1
    break
  }
}
if {!$case_swapped} {
  error "case: no leaf boundary found in chain 0"
}
