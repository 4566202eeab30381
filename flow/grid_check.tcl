source flow/grid_crossings.tcl
read_db $::env(GRID_DB)

if {[llength [report_open_crossings M5 M6]] > 0} {
  exit 1
}
