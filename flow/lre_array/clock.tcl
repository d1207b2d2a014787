# Top clock tree

# The clock tree belongs to the next stage of the flow, which is not written yet
error "clock tree of lre_array: stage not written yet"
