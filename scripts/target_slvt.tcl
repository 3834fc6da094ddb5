read_db $::env(FFN_IN)

# The specification's limit on SLVT cells, as a share of the level's standard cells.
set slvt_limit 28.0

# COUNT
# Taps, fillers and decaps have no logic and are never SLVT here. They are left out, so that
# the free area of the rows does not dilute the share.
set block [ord::get_db_block]
set cells 0
set slvt 0
set left_out 0
set flavours {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        incr left_out
        continue
    }
    incr cells
    set name [$master getName]
    set flavour [expr {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> suffix] ? $suffix : "other"}]
    dict incr flavours $flavour
    if {[string match *_SL $name]} {
        incr slvt
    }
}
if {$cells == 0} {
    puts "slvt: [$block getName] has no standard cells"
    exit 2
}

set share [expr {100.0 * $slvt / $cells}]
set ok [expr {$share <= $slvt_limit}]
puts [format "%s: %d standard cells (%s), %d taps, fillers and decaps left out" [$block getName] $cells \
    [join [lmap {flavour count} $flavours {format "%s %d" $flavour $count}] ", "] $left_out]
puts [format "%s slvt %.2f%% of cells, %d of %d (limit %.1f%%)" \
    [expr {$ok ? "PASS" : "FAIL"}] $share $slvt $cells $slvt_limit]
exit [expr {$ok ? 0 : 1}]
