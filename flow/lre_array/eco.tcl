# Top kit update ECO

# The kit update ECO belongs to a later stage of the flow, which is not written yet
error "ECO of lre_array: stage not written yet"
