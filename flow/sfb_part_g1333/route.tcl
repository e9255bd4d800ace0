# Detailed routing of the grade's partition: release 1.0's script, with the router's passes capped.
# In the grade's clean build the router held 2 violations from its 10th pass to past its 17th, at
# one to six minutes a pass. At 16 passes it stops, and the script's second pass routes the nets
# of the violations it leaves again, as in release 1.0.
rename detailed_route detailed_route_uncapped
proc detailed_route {args} {
  detailed_route_uncapped -droute_end_iter 16 {*}$args
}
source_release flow/sfb_part/route.tcl
