# Repair on the routed top

# laypnr's own routed repair sizes and buffers on the extracted wires, reroutes what it
# touched, extracts again and takes back a round that loses. The margins are the flow's.
repair_routed_timing -rounds 3 -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
