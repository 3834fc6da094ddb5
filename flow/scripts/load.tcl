source $::env(FFN_CONFIG)
set_thread_count $::env(FFN_THREADS)

foreach lib $::env(FFN_LIBS) {
    read_liberty $lib
}

if {[file extension $::env(FFN_IN)] eq ".v"} {
    read_lef $::env(FFN_TECH_LEF)
    foreach lef $::env(FFN_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(FFN_IN)
    link_design $::env(FFN_LEVEL)
} else {
    read_db $::env(FFN_IN)
}

read_sdc $::env(FFN_SDC)

# Wire parasitics of the platform. For clocks, M5 is closer to what the tree routes on.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
