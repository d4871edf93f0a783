# ============================================================================
# sram_clock_bad.tcl -- SRAM clock report with three macro clocks moved
# ============================================================================

# Usage: openroad -no_init -exit tests/cases/sram_clock_bad.tcl
# Environment: as for scripts/report_sram_clock.tcl. The functional SDC is
# read as usual, then two macro clock pins take an ideal latency. A_CLK of
# frame-buffer macro 2 at 5.0 ns comes about 2 ns later than the tree brings
# it at the slow corner (2.4 to 3.0 ns in run F20, 1.8 to 2.5 ns in run
# F19), which takes its lead below 0.9 ns. A_BIST_CLK of gain bank 3 at
# 5.0 ns makes its BIST inputs miss hold.
# The dead-time macro's clock pins are moved, in memory only, onto the gated
# clock of a dead-time table register, which puts them off their own branch.

set late_clock_pins {
  {u_core/u_frame_buf/g_macro\[2\].u_sram/u_macro/A_CLK}      5.0
  {u_core/u_gain_table/g_bank\[3\].u_sram/u_macro/A_BIST_CLK} 5.0
}

rename read_db read_good_db

proc read_db {args} {
  read_good_db {*}$args
  set block [ord::get_db_block]
  set gated_net NULL
  foreach inst [$block getInsts] {
    if {$gated_net eq "NULL" && [string match u_core/u_dt_table/* [$inst getName]]
        && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      set gated_net [[$inst findITerm CLK] getNet]
    }
  }
  set macro [$block findInst u_core/u_dt_table/u_sram/u_macro]
  if {$gated_net eq "NULL" || $macro eq "NULL"} {
    error "no dead-time macro or register clock to plant on"
  }
  foreach port {A_CLK A_BIST_CLK} {
    set pin [$macro findITerm $port]
    $pin disconnect
    $pin connect $gated_net
  }
  puts "planted [$macro getName] clock pins on [$gated_net getName]"
}

rename read_sdc read_functional_sdc

proc read_sdc {args} {
  global late_clock_pins
  read_functional_sdc {*}$args
  foreach {name latency} $late_clock_pins {
    set pin [get_pins $name]
    set_clock_latency $latency $pin
    puts "planted latency $latency ns on [get_full_name $pin]"
  }
}

source scripts/report_sram_clock.tcl
