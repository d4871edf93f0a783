# ============================================================================
# clock_gating_bad.tcl -- lanes and one pipe gate on core_clk
# ============================================================================

# Usage: openroad -no_init -exit tests/cases/clock_gating_bad.tcl
# Environment: CLOCK_GATING_ODB (good database), BAD_ODB (database to write).

read_db $::env(CLOCK_GATING_ODB)
set block [ord::get_db_block]

# Core clock net on the core side of its pad
set core_clock NULL
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set core_side [[$iterm getInst] findITerm p2c]
  if {$core_side ne "NULL"} {
    set core_clock [$core_side getNet]
  }
}
if {$core_clock eq "NULL"} {
  puts "core clock net not found"
  exit 1
}

# Every flop of lanes 0 to 7 taken off its gates
set moved 0
foreach inst [$block getInsts] {
  if {[regexp {^u_core/g_lane\\\[[0-7]\\\]\.u_lane_rx/} [$inst getName]] &&
      [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $core_clock
    incr moved
  }
}
puts "flops moved to [$core_clock getName]: $moved"
if {$moved == 0} {
  exit 1
}

# A pipe stage gate fed from core_clk, which makes it a level-1 gate in a unit
set gate [$block findInst u_core/u_corr/u_gate_stage1/u_cell]
if {$gate eq "NULL"} {
  puts "gate u_core/u_corr/u_gate_stage1/u_cell not found"
  exit 1
}
set gate_clock [$gate findITerm CLK]
$gate_clock disconnect
$gate_clock connect $core_clock

write_db $::env(BAD_ODB)
