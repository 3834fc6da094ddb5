# CLOCK GATES
# Each clock gate is copied once for every clock_gate_cluster of its registers.
set clock_gate_cluster 12
set clock_gate_master ICGx4_ASAP7_75t_L

# CLOCK ROOT
set clock_root_buffer BUFx16f_ASAP7_75t_L

# PORT REGISTERS
# Port leaves more than this below the latest port leaf are delayed.
set clock_port_tolerance 10
