# hold repair of the timing eco
# The layout tool's hold repair also pads ends that already meet the hold
# margin, for coupling and variation, up to 0.6% of the cell area, and says so
# (RSZ-9495) only when no end misses. The stage times extracted wires and its
# margin covers the difference to sign-off, so only the ends below the margin
# are repaired.
lappend hold_options -hold_missed_only
