# Wire and via values of the estimates
# The platform's values set 2 ohms for Via1 to Via4, and that also replaces
# the via resistance that the flow's extraction reads. The technology LEF,
# which sign-off's extraction follows, gives 20 ohms. Long nets pass through
# many vias, so we put the LEF's values back for estimates and extraction.
source $::env(PLATFORM_DIR)/setRC.tcl

set_layer_rc -via Cont -resistance 22.0E-3
set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
