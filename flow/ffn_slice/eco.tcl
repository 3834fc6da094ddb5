# ECO REPAIR
# Margins of the repair on the routed database, against the sign-off command's parasitics.
set eco_setup_margin 5
set eco_hold_margin 5
set eco_slew_margin 5
set eco_slew_limit 304
set eco_split_buffer BUFx12_ASAP7_75t_R
