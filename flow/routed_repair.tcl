# Timing and limits repaired on the extracted routed layout
# Sign-off times the slow corner with the extracted capacitance 12% above the
# rule file's nominal value, which this extraction does not add. On the first
# layout of this RTL its worst paths read up to 0.98 ns worse at sign-off than
# here, where long wires hung on weak drivers, so the repair aims 0.8 ns past
# zero and holds slew and load a tenth inside the limits, by limits of this
# session only.
set_dont_use $::env(DONT_USE_CELLS)
set_max_transition 2.25 [current_design]
set_max_capacitance 0.27 [current_design]

repair_routed_timing \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -setup_margin 0.8 \
  -hold_margin 0.1
