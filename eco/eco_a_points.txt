# Registers and module ports whose function ECO A changes. Their fan-in cones are copied from
# the resynthesized netlist, and the equivalence check proves that nothing else changed.

# PICK REGISTER
register u_picker/pick_pair
register u_picker/pick_neuron_b[*]
register u_picker/conflict_issue
register u_picker/lone_issue

# QUEUE SELECT
# head_shift keeps its function. tail_shift now also counts a pair of entries 0 and 2.
port u_picker/tail_shift[*]
