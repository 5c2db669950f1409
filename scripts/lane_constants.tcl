# Constant bits of the lane's product rows

set lane [expr {[info exists ::env(PROOF_LANE)] ? $::env(PROOF_LANE) : "rtl/hib_lane.sv"}]
set work [expr {[info exists ::env(PROOF_WORK)] ? $::env(PROOF_WORK) : "build/lane-constants"}]
file mkdir $work
puts "lane_constants: reading $lane"
yosys read_slang $lane rtl/hib_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.v --top hib_lane
yosys proc
yosys flatten

# Free every register output, so that each proof holds for all coefficients
# and samples. The rows become ports first, because the tree no longer has
# a reader once the product register is gone.
yosys expose w:tree_i w:tree_q
yosys delete t:\$dff t:\$dlatch
yosys opt_clean

# Name a bit of the sum row (0 to 31) or the carry row (32 to 63)
proc row_bit {tree bit} {
  if {$bit < 32} {
    return "$tree sum bit $bit"
  }
  return "$tree carry bit [expr {$bit - 32}]"
}

# Prove one claim about a row bit, as proved, refuted or unknown
proc prove {signal value} {
  set log $::work/sat.log
  file delete $log
  yosys tee -q -o $log sat -prove $signal $value
  set text [read [set file [open $log]]]
  close $file
  if {[string match "*SAT proof finished - no model found: SUCCESS!*" $text]} {
    return proved
  }
  if {[string match "*SAT proof finished - model found: FAIL!*" $text]} {
    return refuted
  }
  return unknown
}

# Bits that the product register leaves out, as row bit and value
set constants {31 1 30 1 29 1 28 1 63 0 62 0 61 0 34 0 33 0 32 0}

set failures 0
foreach tree {tree_i tree_q} {
  set fixed {}

  # Prove every left-out bit constant
  foreach {bit value} $constants {
    lappend fixed $bit
    set result [prove "${tree}\[$bit\]" "1'b$value"]
    if {$result ne "proved"} {
      puts "lane_constants: FAIL, [row_bit $tree $bit] is not always $value ($result)"
      incr failures
    }
  }
  puts "lane_constants: $tree, [llength $fixed] bits checked as constants"

  # Show both values of every registered bit
  set live 0
  for {set bit 0} {$bit < 64} {incr bit} {
    if {$bit in $fixed} {
      continue
    }
    foreach value {0 1} {
      set result [prove "${tree}\[$bit\]" "1'b$value"]
      if {$result ne "refuted"} {
        puts "lane_constants: FAIL, [row_bit $tree $bit] is never other than $value ($result)"
        incr failures
      }
    }
    incr live
  }
  puts "lane_constants: $tree, $live bits checked for both values"
}

if {$failures > 0} {
  puts "lane_constants: FAIL, $failures claims not shown"
  exit 1
}
puts "lane_constants: PASS, for every coefficient and sample, sum row bits 31 to 28 are 1, carry row bits 31 to 29 and 2 to 0 are 0, and every other bit takes both values"
