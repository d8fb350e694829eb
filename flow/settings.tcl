# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site_name asap7sc7p5t
set cell_flavours {L SL}
set tap_master TAPCELL_ASAP7_75t_L
set tag_macro fakeram7_256x34
set data_macro fakeram7_64x256

# FLOORPLAN
set target_utilization 0.52
set aspect_ratio 5.0
# The outline was fixed at release 1.0's RTL freeze and every release keeps it, with
# the pins and the grid, so that the abstract does not change. The two figures above
# only size a core when core_size is empty.
set core_size {369.684 73.980}
set core_margin 2.16
set way_channel 8.0
set data_channel 20.0
set macro_halo_x 0.54
set macro_halo_y 1.08
set tap_distance 25
set min_row_width 14.0
set min_core_width 320.0

# PINS
# Pins stand where the released abstract has them (floorplan), or else on their edges.
set released_abstract handoff/otoro_srg.lef
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_spacing_tracks 2
set middle_begin 0.25
set middle_end 0.60

# ROUTING
set signal_layers M2-M7
set clock_layers M2-M7
set supply_layers {M8 M9}

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set strap_width_m9 1.6
set strap_width_m8 0.22  ;# rails 0.27 apart, less 0.05 of gap
set strap_pitch_m9 7.2
set stack_cut_pitch {0.114 0.114}
set stack_max_columns 4
set layer_resistance_m8 8.4e-3
set layer_resistance_m9 8.9e-3
set macro_power {fakeram7_256x34 1.5e-3 fakeram7_64x256 3.0e-3}

# CLOCK TAPS
# Each early group has its advance on the other registers' mean arrival at FF, where a
# tree segment is about 19 ps and hold is decided, and the most advance at SS, where
# sign-off holds the registers on port paths within 59 ps of the mean. Routing added
# about 6 ps at SS to the figures of placement. The data return input stage and skid
# register go furthest, because cdat_ arrives at 0 ps, and the D2H Data output entries
# least, because d2h_dat_ leaves with 0 ps of minimum delay.
set early_groups {
  return {u_dirty.u_return.*} {25.0 52.0}
  output {u_dirty.u_output.*} {9.0 25.0}
}
set early_root_buffer BUFx12f_ASAP7_75t_L

# The data macros are clocked ahead of the stage, so that their 50 ps of hold needs no
# padding, as far as setup into them at SS stays above the floor below. The floor is
# judged at the tree, before the repair that follows it. At 1,111 ps that repair
# raised setup into the staging memory by 49 ps (34.8 ps at the tree, 83.7 ps in
# sign-off), so a floor of -25 ps leaves about 24 ps once routed, where 20 ps left
# the memory behind the registers and 495 hold cells on its data pins.
set macro_tap_advance {fakeram7_64x256 45.0 fakeram7_256x34 19.0}
set macro_setup_floor -25.0
set tap_feed_buffer BUFx12f_ASAP7_75t_L
set tap_feed_distance 60.0
set tap_delay_buffer BUFx4f_ASAP7_75t_L
set tap_tolerance 3.0
set tap_delay_limit 6

# SCAN
set scan_chains 8
set lockup_latch DLLx1_ASAP7_75t_L
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set reset_ports {core_rst_n fab_rst_n}
set reset_sync_stages 3

# HOLD REPAIR
# The kit's hold buffers give the most delay per area at FF (HB4xp67 about 38 ps for
# 0.102 um2, BUFx2 12 ps for 0.073 um2), but their output slows to over 100 ps at SS
# past about 5 fF, so they serve only on light loads and never drive a memory pin.
# Margins are in ps, at the tree, on global routes and on the routed wires, and the
# slow corner asks hold_extra_slow more. Global routes get no hold repair, because
# the router's estimate there padded ends that met hold once routed.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_cell_fallback BUFx2_ASAP7_75t_L
set hold_margin_tree 5.0
set hold_margin_global_route {}
set hold_margin_routed 8.5
set hold_extra_slow 2.0

# SETUP REPAIR
# The routed round aims 5 ps over the release's +20 ps at SS, for the difference
# between the layout's extraction and sign-off's.
set setup_margin_routed 25.0
# The routed round gives back area only on paths with 10 ps more than its aim, for
# the cells that legalization moves and the nets routed again. At 25 ps the recovery
# overshot the aim and was taken back whole.
set recover_margin_routed 35.0

# SPARE CELLS
# Each cluster is one clock gate, two scan flops behind it and ten gates, with every
# input on the cluster's own tie-low cell, so that a later change in metal alone can
# use them. Every register has a spare flop of its own clock within spare_reach. The
# band takes spare_band_rows rows, the stretch beside the tag pairs and each data
# channel spare_block_rows, and the columns follow from the reach (doc, Floorplan).
set spare_prefix spare
set spare_cells {icg ICGx1_ASAP7_75t_L flop_0 SDFHx1_ASAP7_75t_L flop_1 SDFHx1_ASAP7_75t_L nand_0 NAND2xp5_ASAP7_75t_L nand_1 NAND2xp5_ASAP7_75t_L nor_0 NOR2x1_ASAP7_75t_L nor_1 NOR2x1_ASAP7_75t_L inv_0 INVx1_ASAP7_75t_L inv_1 INVx1_ASAP7_75t_L aoi AOI22x1_ASAP7_75t_L oai OAI22x1_ASAP7_75t_L xor XOR2xp5_ASAP7_75t_L buf_0 BUFx2_ASAP7_75t_L buf_1 BUFx2_ASAP7_75t_L}
set spare_order {nand_0 nor_0 inv_0 aoi xor buf_0 icg flop_0 flop_1 buf_1 oai inv_1 nor_1 nand_1 tie}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_reach 25.0
set spare_reach_margin 1.5
set spare_band_rows 2
set spare_block_rows 2
set spare_fabric_clusters 2
set spare_row_search 3
set spare_slew_limit 100.0
set spare_wire_cap 0.173323

# PLACEMENT
set place_density 0.60
set port_buffer BUFx4_ASAP7_75t_L
# Halving the 8,210 scan enable pins to clusters of at most 24 leaves 16 or 17 of
# about 1.05 fF each, which a BUFx4f drives within about 60 ps at SS.
set scan_enable_cluster 24
set scan_enable_leaf_buffer BUFx4f_ASAP7_75t_L
set scan_enable_group 16
set scan_enable_trunk_buffer BUFx12f_ASAP7_75t_L
# The routed round aims at 25 ps; placement gives back area only above 5 ps more,
# for the tree to come.
set recover_margin_placed 30.0
# The hold buffers (*xp*) are freed for hold repair alone (HOLD REPAIR above).
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DFFASRHQN* DFFL* DHL* DLL*}
