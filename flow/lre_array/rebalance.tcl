# Clock roots balanced on the global routes

source flow/lre_array/roots.tcl

# The tree stage balances the roots on wires estimated from placement. On the
# routed top-route-2, two roots of one quadrant then arrived 400 ps apart: a copy of
# a root stood 175 um from its tap, and legalization had spread its chain of delay
# cells over 40 um of a full band. Measure again on the global routes, lengthen or
# shorten the chains, and route the changed nets again.
balance_roots 3 19.0 0 {global_route -start_incremental} {
  legalize
  global_route -end_incremental -allow_congestion {*}$grt_options
  estimate_parasitics -global_routing
}
report_stage 5_grt_balanced
