# The clocks left ideal, as in a session that reads the constraints from
# before the tree, so the view loses its clock insertion delay.
unset_propagated_clock [all_clocks]
