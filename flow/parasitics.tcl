source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, a thin-layer average. The tree is routed on M4 and
# above, so its estimate takes M5 (19 ohm/um), which brings the insertion delay closer to the routed one.
set_wire_rc -clock -layer M5
