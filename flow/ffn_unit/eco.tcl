# ECO REPAIR
# Margins of the repair on the routed database, against the sign-off command's parasitics.
set eco_setup_margin 5
set eco_hold_margin 5
