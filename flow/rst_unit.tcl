# FLOORPLAN
set slice_master rst_slice
set core_margin 1.08
set west_strip_width 32.4          ;# ingress, setup, scoreboard, dispatcher, miss merge
set east_strip_width 10.8          ;# the result egress buffers, one for each slice
set slice_gap 8.64                 ;# plain channel between two slices of a row
set slice_gap_limit 12.0           ;# the specification's widest plain channel
set outline_aspect {1.8 2.2}       ;# the specification's rectangle of about 2:1
set central_channel 19.44          ;# between the rows' interface edges
set slice_halo 1.08
set slice_pin_keepout 2.16         ;# rows along each interface edge left to repair, for access to the slice pins
set place_grid_x 0.432             ;# common step of the sites and the M5 tracks
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 20
set tie_high_master TIEHIx1_ASAP7_75t_*
set tie_low_master TIELOx1_ASAP7_75t_*

# M7 RESERVATION
# The chip reserves a third of the M7 tracks over the unit: 16 tracks in every 48, left to right.
set reserved_layer M7
set reserved_period_tracks 48
set reserved_tracks 16
set reserved_first_track 32

# PINS
set west_pin_layer M4
set north_pin_layer M5
set east_pin_layer M4
set pin_corner_space 2.16
set pin_min_distance 2             ;# tracks

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7

# POWER
set rail_width 0.018
set strip_strap_layer M5
set strip_strap_width 0.12
set strip_strap_spacing 0.072
set strip_strap_pitch 2.7            ;# at 5.4 um the dense east strip read 1.6% in the flat analysis
set strip_strap_offset 1.0
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4               ;# each M6 strap collects from the slices' M5 pins where it crosses them
set m6_strap_offset 2.7
set m7_strap_width 0.544
set m7_strap_spacing 0.32
set m7_strap_period 4               ;# reservation periods from one M7 pair to the next (12.3 um)
set m8_strap_width 1.6
set m8_strap_spacing 1.6
set m8_strap_pitch 21.6
set m8_strap_offset 5.4
set m9_strap_width 1.6
set m9_strap_spacing 1.6
set m9_strap_pitch 24.576
set m9_strap_offset 4.0
set m6_m7_cut_pitch 0.078          ;# V6 cuts of pdngen's default arrays stand too close
set m8_m9_cut_pitch 0.114          ;# so do V8 cuts
set m8_resistance 8.4e-3           ;# the kit's estimates leave M8 and M9 without resistance
set m9_resistance 8.9e-3

# SCAN
set scan_twin_from {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$}
set scan_twin_to {SDFHx\1_ASAP7_75t_\2}
set scan_flop_pattern SDFH*
set scan_chains 4
set scan_column 10.8
set scan_out_buffer BUFx2_ASAP7_75t_L
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# BUS WIRES
set bus_pin_pattern {^(res|miss|disp|fill)_}   ;# the slices' pins of the result, miss, dispatch and fill buses
set bus_layers M6-M7

# PLACEMENT
set place_sdc_mode flow
set place_density 0.60
set place_seed 1
set slew_margin 10
set cap_margin 10
set setup_margin 20

# Cells that talk to the slices are held beside them during global placement. Each entry is a pattern
# on the flat instance name, whose first capture is the slice number, the area, and "cone" where the
# logic in the fan-in of the matched registers goes along. The areas are:
#   east     the east strip opposite that slice's result pins, and for a slice of a short north row also
#            the empty place at that row's east end
#   channel  the half of the central channel in front of that slice
#   head     the head of the central channel in the west strip, for the buses shared by all slices
#   middle   the middle of the central channel, halfway between the outermost slices
#   merge    the band of the west strip just north of the head, sized to its cells at the placement density
#   north    the band along the north edge of the west strip, sized the same way
#   setup    the west strip south of the head
# The miss capture buffers go beside the merge logic: the grant that empties them comes from there, and
# from the channel it would cross the die and back in one cycle. The fill register sits under the fill
# pins, whose input delay leaves it under 400 ps. The broadcast register after it has a whole cycle to
# reach the middle, and from there the farthest slice is less than half as far as from the head. The ingress and
# the setup pipeline, with their logic, keep to the west strip beside the ingress pins: left free, the
# reciprocal spread into the empty eighth place and its own stages became wire-limited.
set place_guides {
  {{^u_dispatcher\.disp_(data|valid)} head}
  {{^u_fill_broadcast\.(fill_held|lookup_valid)} north}
  {{^u_fill_broadcast\.broadcast_(data|valid)} middle}
  {{^u_ingress\.} setup cone}
  {{^u_setup\.} setup cone}
  {{^u_egress\.result\[([0-9]+)\]\.} east}
  {{^u_miss_merge\.capture\[([0-9]+)\]\.} merge}
  {{^u_dispatcher\.credit_return\[([0-9]+)\]} channel}
  {{^u_dispatcher\.idle_seen\[([0-9]+)\]} channel}
}
set guide_region_type INCLUSIVE

# CLOCK TREE, ROUTING AND ESTIMATES
# The slices' timing views carry their trees' insertion delay, against which the tree builder balances the
# top's registers. Estimates take the extraction rules by layer; M8 and M9 get the rules' resistance.
set clock_max_skew 60
set clock_wire_layer M6
set estimate_rules 1
set extra_layer_rc [list M8 $m8_resistance M9 $m9_resistance]
set route_bottom_layer M2
set route_top_layer M7
set route_adjustments {M2 0.5 M3-M7 0.25}
set hold_margin 10
# Detailed routing took about 12 ps of setup from what repair on global routes ended with (+26.2 to +14.5 ps in
# r23, +13.2 to +1.3 ps in r37). The repair on extracted wires wins it back, aiming at r23's routed margin.
set route_setup_margin 15
# Repair buffers by the timing tables alone. The layout tool also buffers long nets over hardened blocks against
# crosstalk, which the sign-off timer does not model and no limit asks for: on global routes that took 12,272
# buffers, overflowed the channels between the slices and left the worst slack 100 ps lower.
set crosstalk_repair 0
# The top's repairs take no buffer weaker than BUFx4. With BUFx2 and BUFx3 on the long nets, repair chained them
# at 60 to 100 ps a stage with slews over 100 ps.
set level_dont_use {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}
# Design repair on global routes also buffers every net into or over a slice for sharper edges than any limit
# asks: 9,496 buffers on 9,284 nets, which overflowed the channels between the slices. Slew and load were
# repaired at placement and after the tree, so the top repairs timing alone there, and on extracted wires too. The
# few long nets that repair on global routes leaves near the slew limit get a buffer each after routing.
set route_repair_design 0
set slew_buffer BUFx6f_ASAP7_75t_L   ;# both halves of each net read 74 to 138 ps in r39
