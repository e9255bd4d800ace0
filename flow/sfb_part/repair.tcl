# The top times hold inside the partition 4 to 6 ps worse than the partition does alone, and
# extraction takes about 7 ps more from the fast corner's hold after global routing, so hold is
# repaired with a margin of 15 ps.
set hold_margin 15
set setup_margin 5
