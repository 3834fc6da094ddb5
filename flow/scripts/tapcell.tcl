source flow/scripts/load.tcl

# TAPS AND END CAPS
# Rows inside a macro's halo are cut away, which keeps standard cells out of it.
tapcell -distance $tap_distance \
    -tapcell_master $::env(FFN_TAP_CELL) \
    -endcap_master $::env(FFN_TAP_CELL) \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo \
    -row_min_width $row_min_width

write_db $::env(FFN_OUT)
