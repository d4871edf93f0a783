# ============================================================================
# roc_scan_netlist.tcl -- gate netlist written from a database
# ============================================================================

# Usage: openroad -no_init -exit scripts/roc_scan_netlist.tcl
# Environment: NETLIST_ODB (database), NETLIST_VERILOG (netlist to write).

read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_VERILOG)
