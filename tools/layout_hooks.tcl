# The router's own commands, for the layout scripts

# Layer range of single nets, which the router keeps to in global and detailed routing.
# OpenROAD's set_routing_layers -clock alone leaves the nets into clock gates free.
proc assign_net_layers {range nets} {
  set_net_routing -layers $range $nets
}

# Electrical repair that also buffers the nets of ports held by case analysis
proc repair_design_with_case_ports {args} {
  repair_design -case_ports {*}$args
}

# Path delay checks of one scene, appended to a report
proc report_scene_delay_checks {scene file} {
  report_check_types -max_delay -min_delay -corner $scene -digits 1 >> $file
}

# Hold repair that pads only the ends under the margin. Without -hold_missed_only the
# router also pads ends that meet the margin narrowly, which took 954 buffers for 64
# failing ends on the routed database.
proc repair_hold_ends {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
