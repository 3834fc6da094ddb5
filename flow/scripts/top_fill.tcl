source flow/scripts/top_load_corners.tcl

# FILL
# Decaps first, then plain fillers into every site that is left, in both flavours.
set fill_cells {}
foreach flavour {L R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose

global_connect
write_db $::env(FFN_OUT)
