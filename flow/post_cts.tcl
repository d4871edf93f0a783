# ============================================================================
# post_cts.tcl -- constraints and timing repair on the built tree
# ============================================================================

# Scan chains by clock leaf
source [file join [file dirname [info script]] scan_order.tcl]

# The pre-tree latency on the SRAM clock pins would otherwise stay on them
# under the propagated clocks, so it is removed before the SDC is read again.
unset_clock_latency [get_pins -hierarchical */A_CLK]

# Constraints with propagated clocks
set ::clock_tree_built 1
source $::env(ROC_SDC)

# Clock buffer sizes
# The tree builder takes sg13g2_buf_4 at every level (config.mk). A buffer
# whose slowest load pin is over its limit at the slow corner takes the
# next size, so that the drive follows the load of each net. Nets into
# register, clock gate and macro clock pins are held to
# ROC_CLOCK_DRIVER_SLEW, and trunks, which drive only buffers, to
# ROC_CLOCK_TRUNK_SLEW, since sign-off's 150 ps holds at clock pins.
proc clock_trunk {loads} {
  foreach pin $loads {
    if {![regexp {^sg13g2_buf_} [get_property [get_cells -of_objects $pin] ref_name]]} {
      return 0
    }
  }
  return 1
}

set upsized 0
foreach round {1 2 3 4 5} {
  estimate_parasitics -placement
  set changed 0
  foreach cell [get_cells clkbuf_*] {
    if {![regexp {^sg13g2_buf_([0-9]+)$} [get_property $cell ref_name] -> strength] || $strength >= 16} {
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set limit [expr {[clock_trunk $loads] ? $::env(ROC_CLOCK_TRUNK_SLEW) : $::env(ROC_CLOCK_DRIVER_SLEW)}]
    set worst 0.0
    foreach pin $loads {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $limit} {
      replace_cell $cell sg13g2_buf_[expr {$strength * 2}]
      incr changed
    }
  }
  incr upsized $changed
  if {$changed == 0} {
    break
  }
}

# The resizer's incremental parasitics are stale after replace_cell, and the
# next insert_buffer stopped on them (EST-0104).
estimate_parasitics -placement
utl::info FLW 944 "$upsized clock buffers upsized."

# The unit enable registers in roc_clocks sit on the ungated root branch,
# 2.5 to 3.2 ns ahead of the gated registers whose state they sample
# (run F5). Each clock pin gets a chain of delay cells (about 0.65 ns each
# at the slow corner) and a buffer for its slew. Their own paths, into the
# level 1 gates next to them, keep over 6 ns of setup slack.
set enable_delay_cells $::env(ROC_ENABLE_CLOCK_DELAY)
set skew_index 0
foreach clock_pin [get_pins {u_core/u_clocks/*_enable_q*/CLK u_core/u_clocks/lanes_tail_q*/CLK}] {
  for {set index 0} {$index < $enable_delay_cells} {incr index} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $clock_pin \
      -buffer_name enable_skew_${skew_index}_$index -net_name enable_skew_${skew_index}_$index
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $clock_pin \
    -buffer_name enable_skew_drive_$skew_index -net_name enable_skew_drive_$skew_index
  incr skew_index
}
utl::info FLW 933 "$skew_index enable registers get $enable_delay_cells clock delay cells each."
estimate_parasitics -placement

# The core reset synchronizer sits on the root branch, well ahead of the
# gated registers that it releases, and hold repair would otherwise delay
# its whole trunk (removal checks), which then misses recovery and setup.
# Its output stage is clocked later instead.
set reset_delay_cells $::env(ROC_RESET_CLOCK_DELAY)
set reset_clock_pin [get_pins u_core/u_clocks/u_core_reset_sync/sync_stage3*/CLK]
for {set index 0} {$index < $reset_delay_cells} {incr index} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $reset_clock_pin \
    -buffer_name reset_skew_$index -net_name reset_skew_$index
}
if {$reset_delay_cells > 0} {
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $reset_clock_pin \
    -buffer_name reset_skew_drive -net_name reset_skew_drive
}

# The registers of the forwarded clocks, lnk_clk and pix_sclk, sit on the
# root branch about 2.6 ns ahead of the other port registers (port skew in
# scan shift, limit 1.2 ns). Their clocks are delayed, and the data pads
# below get the same delay on top of their own chains.
set port_delay_cells $::env(ROC_PORT_CLOCK_DELAY)
foreach register {lnk_clk pix_sclk} {
  set clock_pin [get_pins u_core/u_clocks/${register}\$*/CLK]
  for {set index 0} {$index < $port_delay_cells} {incr index} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $clock_pin \
      -buffer_name ${register}_skew_$index -net_name ${register}_skew_$index
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $clock_pin \
    -buffer_name ${register}_skew_drive -net_name ${register}_skew_drive
}

# The ring node's tree hangs from its clock mux and starts about 1.4 ns
# ahead of the other port registers in scan shift, so its root gets one
# delay cell. In the functional mode it runs on ring_clk, which meets the
# core only through bounded crossings.
set ring_root_pins [get_pins -of_objects [get_nets -of_objects [get_pins u_core/u_clocks/u_ring_clock_mux/u_cell/X]] \
  -filter "direction == input"]
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $ring_root_pins \
  -buffer_name ring_clock_skew -net_name ring_clock_skew

# Outputs timed against a forwarded clock (lnk_clk, pix_sclk) miss hold
# because the clock register drives its pad directly while the data pads
# follow their registers at once. Each data pad input gets a chain of
# delay cells (about 0.65 ns each at the slow corner). The flow cannot
# judge these paths itself, since with both corners loaded the forwarded
# clocks mix their latencies, so the chain length is fixed here and
# measured at sign-off.
set output_delay_cells $::env(ROC_OUTPUT_DELAY)
set delayed_pads {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadOut16mA"} {
    continue
  }
  if {$name in {u_pad_lnk_clk u_pad_pix_sclk u_pad_ring_dout}} {
    continue
  }
  lappend delayed_pads $name
}
set chain_index 0
foreach pad $delayed_pads {
  set pad_pin [get_pins $pad/c2p]
  for {set index 0} {$index < $output_delay_cells} {incr index} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pad_pin \
      -buffer_name output_hold_${chain_index}_$index -net_name output_hold_${chain_index}_$index
  }
  incr chain_index
}
utl::info FLW 930 "[llength $delayed_pads] output pads get $output_delay_cells delay cells each."

# In scan shift the data inputs are timed against core_clk at its pin,
# while the registers behind them are clocked 3 to 5 ns later through the
# tree, so every data input pad drives its loads through a delay chain.
# In the functional mode these inputs are timed against pix_sclk or
# ring_clk, with over 10 ns of setup margin.
set input_delay_cells $::env(ROC_INPUT_DELAY)
set delayed_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadIn"} {
    continue
  }
  if {$name in {u_pad_core_clk u_pad_ring_clk u_pad_rst_n u_pad_test_mode u_pad_test_scan_en}} {
    continue
  }
  lappend delayed_inputs $name
}
set chain_index 0
foreach pad $delayed_inputs {
  set input_net [get_nets -of_objects [get_pins $pad/p2c]]
  set load_pins [get_pins -of_objects $input_net -filter "direction == input"]
  for {set index 0} {$index < $input_delay_cells} {incr index} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $load_pins \
      -buffer_name input_hold_${chain_index}_$index -net_name input_hold_${chain_index}_$index
  }
  incr chain_index
}
utl::info FLW 931 "[llength $delayed_inputs] input pads get $input_delay_cells delay cells each."

# test_mode is a constant in the flow's constraints, so the resizer leaves
# its net alone, and the pad then drives the selects of the clock mux, the
# reset synchronizers and the scan output muxes over several millimetres
# (3.8 ns slew at the slow corner). A strong buffer at the pad takes the
# net, and one buffer at each group of loads.
set test_mode_net [get_nets -of_objects [get_pins u_pad_test_mode/p2c]]
set test_mode_loads [get_pins -of_objects $test_mode_net -filter "direction == input"]
set clock_unit_loads {}
set scan_mux_loads {}
foreach pin $test_mode_loads {
  if {[string match scan_out_mux_* [get_full_name $pin]]} {
    lappend scan_mux_loads $pin
  } else {
    lappend clock_unit_loads $pin
  }
}
if {[llength $clock_unit_loads]} {
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $clock_unit_loads \
    -buffer_name test_mode_clocks -net_name test_mode_clocks
}
foreach pin $scan_mux_loads {
  set mux [get_name [get_cells -of_objects $pin]]
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
    -buffer_name ${mux}_select -net_name ${mux}_select
}
set drive [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins -of_objects $test_mode_net -filter "direction == input"] \
  -buffer_name test_mode_drive -net_name test_mode_drive]

# The drive buffer lands at its loads, 4.3 mm from the north-west pad in
# run F12, and the pad output then saw 1.9 ns of slew (its limit is
# 1.2 ns). Repeaters about 1 mm apart on the line from the pad to the
# drive buffer take that wire, the last one next to the pad.
set block [ord::get_db_block]
set core [$block getCoreArea]
set pad_box [[[$block findInst u_pad_test_mode] findITerm p2c] getBBox]
set pad_x [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin] + 10000), [$core xMax] - 10000)}]
set pad_y [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin] + 10000), [$core yMax] - 10000)}]
lassign [[sta::sta_to_db_inst $drive] getLocation] drive_x drive_y
set distance [expr {abs($drive_x - $pad_x) + abs($drive_y - $pad_y)}]
set repeaters [expr {max(1, int($distance / 1000000.0))}]
set load_pin [get_pins [get_full_name $drive]/A]
for {set index 1} {$index <= $repeaters} {incr index} {
  set fraction [expr {double($repeaters - $index) / $repeaters}]
  set location [list [expr {($pad_x + ($drive_x - $pad_x) * $fraction) / 1000.0}] \
    [expr {($pad_y + ($drive_y - $pad_y) * $fraction) / 1000.0}]]
  set repeater [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load_pin -location $location \
    -buffer_name test_mode_repeat_$index -net_name test_mode_repeat_$index]
  set load_pin [get_pins [get_full_name $repeater]/A]
}
utl::info FLW 932 "test_mode buffered: [llength $clock_unit_loads] clock unit loads, [llength $scan_mux_loads] scan muxes, $repeaters repeaters from the pad."

# A clock gate cell (sg13g2_slgcp_1) is weak, and where the tree builder
# puts the root buffer of its subtree far away, the gate drives that wire
# itself: the frame buffer's pair 1 gate reached 1.76 ns of slew after
# routing in run F14 (0.76 ns estimated here), and the 1.5 ns it added
# to the pair data clocks cost 0.35 ns of hold at the slow corner. Every
# gate whose output slew is over ROC_GATE_SLEW gets a strong buffer at
# its own location.
estimate_parasitics -placement
set gate_index 0
foreach gate_pin [get_pins -hierarchical */u_cell/GCLK] {
  if {[get_property $gate_pin slew_max] <= $::env(ROC_GATE_SLEW)} {
    continue
  }
  set gate_loads [get_pins -of_objects [get_nets -of_objects $gate_pin] -filter "direction == input"]
  lassign [[[sta::sta_to_db_pin $gate_pin] getInst] getLocation] gate_x gate_y
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $gate_loads \
    -location [list [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}]] \
    -buffer_name gate_drive_$gate_index -net_name gate_drive_$gate_index
  incr gate_index
}
utl::info FLW 940 "$gate_index clock gates over $::env(ROC_GATE_SLEW) ns get a buffer at their output."

# Some registers hang on long trunk wires of the gated trees (the MBIST
# collars and the lane pin registers), with clock slews of up to 624 ps at
# the typical corner in run F4, where sign-off allows 150 ps. Each clock
# pin whose slow-corner slew is over the limit gets a buffer of its own.
estimate_parasitics -placement
set local_limit $::env(ROC_CLOCK_PIN_SLEW)
set local_index 0
foreach clock_pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $clock_pin]
  if {![string match sg13g2_* [get_property $cell ref_name]] || [string match spare_g* [get_full_name $cell]]} {
    continue
  }
  if {[get_property $clock_pin slew_max] > $local_limit} {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $clock_pin \
      -buffer_name clock_local_$local_index -net_name clock_local_$local_index
    incr local_index
  }
}
utl::info FLW 934 "$local_index register clock pins over $local_limit ns get a local buffer."

# A_BIST_CLK is not among the register clock pins that the timer lists,
# so the tree builder does not take it as a sink and leaves it on whichever
# piece of the root net it falls on: in run F12 the dead-time macro's
# A_BIST_CLK hung on a trunk net 980 um away
# (0.70 ns slew at the fast corner, limit 0.38 ns), and three frame macros'
# A_BIST_CLK pins sat 290 to 710 um from their leaf. Both clock pins of a
# macro carry macro_clk, so A_BIST_CLK joins the net of A_CLK, and one
# buffer at the pins drives the pair. It adds about 0.15 ns to a lead of
# 1.2 ns or more.
set macro_pins [dict create]
foreach clock_pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $clock_pin]
  if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[string match */A_CLK [get_full_name $pin]] || [string match */A_BIST_CLK [get_full_name $pin]]} {
      dict lappend macro_pins [get_full_name $cell] $pin
    }
  }
}
set macro_index 0
foreach macro [dict keys $macro_pins] {
  set pins [dict get $macro_pins $macro]
  set clock_net {}
  foreach pin $pins {
    if {[string match */A_CLK [get_full_name $pin]]} {
      set clock_net [[sta::sta_to_db_pin $pin] getNet]
    }
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] ne $clock_net} {
      $iterm disconnect
      $iterm connect $clock_net
    }
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
    -buffer_name macro_clock_local_$macro_index -net_name macro_clock_local_$macro_index
  incr macro_index
}
utl::info FLW 938 "$macro_index SRAM macros get a clock buffer at their [llength [concat {*}[dict values $macro_pins]]] clock pins."

# The tree builder gives the root buffer of some gated trees 16 branches
# (run F6), over Liberty's fanout limit of 8. Their loads are split by
# position into groups of eight, each behind a buffer of its own.
set split_index 0
foreach cell [get_cells clkbuf_*] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  if {[llength $loads] <= 8} {
    continue
  }
  set placed {}
  foreach pin $loads {
    set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
    lappend placed [list $pin {*}$location]
  }
  set placed [lsort -integer -index 1 $placed]
  for {set first 0} {$first < [llength $placed]} {incr first 8} {
    set group [lmap entry [lrange $placed $first [expr {$first + 7}]] {lindex $entry 0}]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $group \
      -buffer_name clock_split_$split_index -net_name clock_split_$split_index
    incr split_index
  }
}
utl::info FLW 935 "Clock nets over a fanout of 8 split behind $split_index buffers."

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port register balance
# ----------------------------------------------------------------------------

# Sign-off holds the port registers of each clock within 3% of its period
# of the mean clock arrival of all its registers: 1.165 ns for div4_clk,
# 0.58 ns for div2_clk and 1.2 ns for core_clk in scan shift, where every
# register counts. The 32 lane pin registers hang deep in the lanes'
# div4_clk tree (5.0 to 5.5 ns at the slow corner in run F12), near the
# mean, while the timing-port registers (3.2 ns), the link output
# registers (2.9 ns), the ring node and the scan chain ends sit on
# shallower branches. The whole div2_clk tree is moved later at its gate,
# so that its own registers keep their spread. Then every port register
# more than ROC_PORT_BALANCE_TOLERANCE below the mean of all registers
# gets a chain of delay cells on its clock pin, one chain for the
# registers of one clock net and one length. The mean of all registers
# lies below that of div4_clk alone, and routing moves arrivals by a few
# tenths of a nanosecond, so the post-route ECO balances the port
# registers again on the extraction, each clock against the mean of its
# own registers (flow/eco.tcl).
set div2_loads [get_pins -of_objects [get_nets -of_objects [get_pins u_core/u_clocks/u_div2_gate/u_cell/GCLK]] \
  -filter "direction == input"]
for {set index 0} {$index < $::env(ROC_DIV2_CLOCK_DELAY)} {incr index} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $div2_loads \
    -buffer_name div2_skew_$index -net_name div2_skew_$index
}
insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $div2_loads -buffer_name div2_skew_drive -net_name div2_skew_drive
estimate_parasitics -placement

source [file join [file dirname [info script]] port_registers.tcl]
set port_registers [port_registers]

set arrivals {}
foreach name [dict keys $port_registers] {
  set clock_pin [get_pins $name/CLK]
  lappend arrivals [list $name [get_property $clock_pin arrival_max_rise]]
}
set sorted [lsort -real -index 1 $arrivals]
set register_count 0
set arrival_sum 0.0
foreach clock_pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $clock_pin]
  if {[string match sg13g2_* [get_property $cell ref_name]] && ![string match spare_g* [get_full_name $cell]]} {
    set arrival_sum [expr {$arrival_sum + [get_property $clock_pin arrival_max_rise]}]
    incr register_count
  }
}
set target [expr {$arrival_sum / $register_count}]
set tolerance $::env(ROC_PORT_BALANCE_TOLERANCE)
set cell_delay $::env(ROC_DELAY_CELL_NS)
set balance_groups [dict create]
foreach entry $sorted {
  lassign $entry name arrival
  if {$arrival >= $target - $tolerance} {
    continue
  }
  set cells [expr {max(1, round(($target - $arrival) / $cell_delay))}]
  set clock_pin [get_pins $name/CLK]
  set key [list [get_full_name [get_nets -of_objects $clock_pin]] $cells]
  dict lappend balance_groups $key $clock_pin
}
set balance_index [insert_balance_chains $balance_groups port_balance]
utl::info FLW 939 [format "%d port registers, mean register clock arrival %.2f ns; %d chains for the early ones." \
  [llength $sorted] $target $balance_index]
estimate_parasitics -placement

# Setup, then slew and capacitance again for the resized and new cells.
# Hold is repaired after this step, one corner at a time (flow/hold.tcl).
repair_timing_helper -setup

# The setup repair can string dozens of rebuffer cells on a side path (a
# chain of 57 in run F8, which cost the path 0.8 ns). Chains of four or
# more are taken out again.
set next [dict create]
set has_prev [dict create]
set cell_of [dict create]
foreach cell [get_cells -hierarchical *rebuffer*] {
  set name [get_full_name $cell]
  dict set cell_of $name $cell
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  if {[llength $loads] != 1} {
    continue
  }
  set load_cell [get_cells -of_objects $loads]
  if {[string match *rebuffer* [get_full_name $load_cell]]} {
    dict set next $name [get_full_name $load_cell]
    dict set has_prev [get_full_name $load_cell] 1
  }
}
set chain_cells {}
set chain_count 0
foreach head [dict keys $next] {
  if {[dict exists $has_prev $head]} {
    continue
  }
  set chain [list $head]
  set cell $head
  while {[dict exists $next $cell]} {
    set cell [dict get $next $cell]
    lappend chain $cell
  }
  if {[llength $chain] >= 4} {
    lappend chain_cells {*}$chain
    incr chain_count
  }
}
if {[llength $chain_cells]} {
  remove_buffers {*}[lmap name $chain_cells {dict get $cell_of $name}]
}
utl::info FLW 936 "Removed $chain_count rebuffer chains of four or more, [llength $chain_cells] cells."

repair_design_helper
report_worst_slack -max
report_worst_slack -min

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Buffers from the repair have no supply connections until the grid rules
# are applied again.
global_connect
