# Top after detailed routing

# reroute what the router left with violations, before fill and extraction
set ::reroute_report $::env(REPORTS_DIR)/5_route_drc.rpt
source $::env(TOP_DIR)/reroute_marked.tcl
