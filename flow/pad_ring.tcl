# ============================================================================
# pad_ring.tcl -- pad order by side, corners, I/O fill and bond pads
# ============================================================================

# ----------------------------------------------------------------------------
# Pad ring supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ----------------------------------------------------------------------------
# I/O rows
# ----------------------------------------------------------------------------

make_fake_io_site -name IOLibSite  -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)

set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

# ----------------------------------------------------------------------------
# Pad order
# ----------------------------------------------------------------------------

# Sites are listed west to east on the north and south sides and south to
# north on the east and west sides. A port name stands for the pad on that
# port, a supply name for the next unused pad of that supply, and MONITOR
# for a site kept for the temperature and process monitor.
set west_sites {
  pix_din[0]  pix_din[1]  pix_din[2]  pix_din[3]  pix_din[4]  pix_din[5]
  pix_din[6]  pix_din[7]  pix_din[8]  pix_din[9]  pix_din[10] pix_din[11]
  pix_din[12] pix_din[13] pix_din[14] pix_din[15]
  IOVDD pix_sclk VDD VSS pix_swap IOVSS
}
set south_sites {
  MONITOR MONITOR
  pix_din[16] pix_din[17] pix_din[18] pix_din[19] pix_din[20] pix_din[21]
  pix_din[22] pix_din[23] pix_din[24] pix_din[25] pix_din[26] pix_din[27]
  pix_din[28] pix_din[29] pix_din[30] pix_din[31]
  IOVDD VDD VSS IOVSS
}
set east_sites {
  lnk_dout[0]  lnk_dout[1]  lnk_dout[2]  lnk_dout[3]  lnk_dout[4]  lnk_dout[5]
  VSS
  lnk_dout[6]  lnk_dout[7]  lnk_dout[8]  lnk_dout[9]
  IOVDD
  lnk_dout[10] lnk_dout[11] lnk_clk lnk_valid lnk_dout[12] lnk_dout[13]
  IOVSS
  lnk_dout[14] lnk_dout[15] lnk_dout[16] lnk_dout[17]
  VDD
  lnk_dout[18] lnk_dout[19] lnk_dout[20] lnk_dout[21] lnk_dout[22] lnk_dout[23]
}
set north_sites {
  test_mode test_scan_en VDD ring_clk ring_din ring_dout VSS IOVDD core_clk
  rst_n IOVSS VDD tim_marker tim_init_req tim_init_ack VSS tim_busy tim_error
}

# ----------------------------------------------------------------------------
# Pad lookup
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Supply pads carry no signal, so they are taken by master, in name order.
set supply_masters {
  VDD   sg13g2_IOPadVdd
  VSS   sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}
foreach {supply master} $supply_masters {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  set supply_pads($supply) [lsort -dictionary $names]
}

# Pad whose pad pin is on the net of a port
proc port_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 901 "Port $port is not in the netlist."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [[$iterm getInst] getName]
    }
  }
  utl::error FLW 902 "No pad cell drives or receives port $port."
}

# ----------------------------------------------------------------------------
# Pad placement
# ----------------------------------------------------------------------------

# Sites are spread evenly along each row, so a gap of at least 13 um (30
# sites on the east side) separates every pair of pads. I/O filler fills
# each gap, so no supply pad abuts another pad.
set die        [$block getDieArea]
set dbu        [$block getDbUnitsPerMicron]
set die_side   [expr {[$die dx] / double($dbu)}]
set row_start  [expr {$io_offset + $::env(IO_LENGTH)}]
set row_length [expr {$die_side - 2 * $row_start}]
set pad_width  $::env(IO_WIDTH)

# Three fillers (50, 20 and 10 um) make up one 80 um monitor site.
set monitor_fill {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000}
set monitor_count 0

set all_pads {}
foreach {row sites} [list IO_WEST $west_sites IO_SOUTH $south_sites \
                          IO_EAST $east_sites IO_NORTH $north_sites] {
  set pitch [expr {$row_length / [llength $sites]}]
  set index 0
  foreach site $sites {
    set location [expr {round($row_start + ($index + 0.5) * $pitch - $pad_width / 2.0)}]
    incr index

    if {$site eq "MONITOR"} {
      set offset $location
      foreach master $monitor_fill {
        place_pad -master $master -row $row -location $offset monitor_site${monitor_count}_$master
        set offset [expr {$offset + [[[ord::get_db] findMaster $master] getWidth] / $dbu}]
      }
      incr monitor_count
      continue
    }

    # A supply pad named for the side goes there, the others in name order.
    if {[info exists supply_pads($site)]} {
      if {![llength $supply_pads($site)]} {
        utl::error FLW 903 "The netlist has fewer $site pads than the ring has $site sites."
      }
      set side   [string tolower [string range $row 3 end]]
      set choice [lsearch -glob $supply_pads($site) "*$side*"]
      if {$choice < 0} {
        set choice 0
      }
      set pad [lindex $supply_pads($site) $choice]
      set supply_pads($site) [lreplace $supply_pads($site) $choice $choice]
    } else {
      set pad [port_pad $site]
    }
    place_pad -row $row -location $location $pad
    lappend all_pads $pad
  }
}

foreach supply [array names supply_pads] {
  if {[llength $supply_pads($supply)]} {
    utl::error FLW 904 "$supply pads without a site: $supply_pads($supply)"
  }
}

# ----------------------------------------------------------------------------
# Corners, fill and bond pads
# ----------------------------------------------------------------------------

place_corners sg13g2_Corner

foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}

connect_by_abutment

# One pad at a time, since a list of escaped instance names is not matched.
foreach pad $all_pads {
  place_bondpad -bond $::env(IO_BONDPAD_NAME) $pad \
    -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
}

remove_io_rows
