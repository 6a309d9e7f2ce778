# Repair on the extracted routed layout, the flow's hook after detailed routing
# The margins and limits come from flow/back_end.mk. The limits hold in this
# session only, so that repair keeps a share of each one in hand.
set_dont_use $::env(DONT_USE_CELLS)
set_max_transition $::env(ROUTED_MAX_TRANSITION) [current_design]
set_max_capacitance $::env(ROUTED_MAX_CAPACITANCE) [current_design]

repair_routed_timing \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -hold_margin $::env(ROUTED_HOLD_MARGIN)
