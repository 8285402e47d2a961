# post-route repair rounds on the sign-off parasitics, one per corner
set eco_corners {ss ff}
# The clock is measured again in the second round, once the first round's
# delay cells are routed, so hold repair may need a third.
set eco_rounds 3
set hold_margin_ps 0

# Hold at FF lost up to 19 ps from global routing to extraction on the first
# routed top (scan_in[2] into channel 0, whose view asks 58 ps of hold), so
# the repair on global-route parasitics aims that much higher.
set route_hold_allowance_ps 20
