# Layout tool hooks

# Options that bound the clock trees' skew and sink slew, in the session's time unit
# The layout tool's tree builder spends skew on slack unless a limit is given.
proc clock_tree_limits {skew slew} {
  return [list -max_skew $skew -max_slew $slew]
}

# Options that keep timing repair from moving the cells it does not change, for an ECO on a routed layout
# The layout tool's repair also moves cells along late paths and off sagging rails.
proc repair_in_place {} {
  return [list -skip_cell_moves]
}

# Arrival of the rising clock edge at a pin in ps, the latest (max) or the earliest (min) over the loaded corners
proc clock_arrival {pin min_max} {
  expr {[sta::Pin_arrival $pin rise $min_max] * 1e12}
}

# Time a gate's inputs one at a time, as sign-off's timer does
# The layout tool times the inputs of a gate that carry one signal as switching together by default. Under the held
# engine reset of the off mode that added 50 to 60 ps to engine paths that sign-off reads as met.
proc time_as_signoff {} {
  set_joint_inputs 0
}
