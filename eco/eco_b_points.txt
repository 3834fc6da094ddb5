# Registers and module ports whose function ECO B changes. CAP_OVERFLOW's new flops need no
# entry, since every register of the new netlist that the start database lacks is added.

# INTERRUPT
register u_registers/irq_core

# READ DATA
# STATUS[3] and IRQ_MASK[3] read back through bit 3 of the register file's read multiplexer.
port u_registers/register_data[3]
