# Layout tool hooks of the metal-only ECOs

# Count the opens, dead ends, rings and joints of the routed wiring, listing each
proc wiring_faults {} {
  check_wiring -verbose
}

# Keep nets to a range of routing layers, as the routers allow, apart from their ways into pins
proc keep_to_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}
