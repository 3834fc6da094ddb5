# HOLD REPAIR
# The hold cells (hold_cells in the level's settings) are barred by the dont-use list and freed
# only while hold is repaired, so that no other repair buffers with them.
proc repair_hold {margin args} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin {*}$args
    set_dont_use $::hold_cells
}
