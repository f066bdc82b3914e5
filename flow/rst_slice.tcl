# FLOORPLAN
set place_utilization 0.48        ;# cells, taps and macros over the core after the scan swap
set core_margin {1.08 1.08 1.08 1.08}

# The unit's outline sets the slice's shape. The slices stand in two rows of unit_columns between the
# unit's strips, and the unit is about unit_aspect to 1. Beside the rows lie the unit's margins, the
# west and east strips, two halos and the channels between the slices of a row. Between the rows lie
# the central channel and the unit's margins. The widths are the unit's settings, in um.
set unit_columns 4                ;# SLICES = 7 or 8
set unit_aspect 2.0
set unit_side_width [expr {1.08 + 32.4 + 1.08 + 2 * 8.64 + 1.08 + 10.8 + 1.08}]
set unit_side_height [expr {19.44 + 2 * 1.08}]
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 20
set macro_halo 2.0
set macro_pin_keepout 2.0         ;# soft blockage beyond the halo on the pin side of each macro
set short_row_width 3.0           ;# row pieces under this width get a placement blockage
set cache_master fakeram_256x128
set ray_table_master fakeregfile_64x64

# PINS
set pin_layer M5
set pin_length 0.288
set pin_corner_space 4.0
set pin_group_gap 1.0
# Bus order along the interface edge, west to east. The clock sits between the two halves.
set pin_order_west {scan_en scan_in scan_out rst_n slice_id disp_valid disp_data disp_credit slice_idle}
set pin_order_east {fill_valid fill_data miss_valid miss_ready miss_index res_valid res_ready res_data}

# ROUTING LAYERS
set signal_layers M2-M5
set clock_layers M2-M5

# POWER
set rail_width 0.018
set strap_layer M5
# The straps are the slice's supply pins, which the top reaches only where its M6 straps cross them. At 0.12 um
# their resistance between crossings put the 64x64 memories 3.4% below the rail in the flat analysis; 0.216 um is
# the next width of M5's width table.
set strap_width 0.216
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.0

# SCAN
set scan_twin_from {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$}
set scan_twin_to {SDFHx\1_ASAP7_75t_\2}
set scan_flop_pattern SDFH*
set scan_chains 4
set scan_band 2.16
set scan_out_buffer BUFx2_ASAP7_75t_L
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# PLACEMENT
set place_density 0.55
set place_seed 1
set slew_margin 10
set cap_margin 10
set setup_margin 10               ;# ps kept for the clock tree's skew, which placement does not see

# CLOCK TREE, ROUTING AND ESTIMATES
# The platform prices clock wires at 51 ohm/um. The tree's upper wires run on M5, at 19 ohm/um.
set clock_max_skew 60
set clock_wire_layer M5
set estimate_rules 0
set extra_layer_rc {}
set route_bottom_layer M2
set route_top_layer M5
# Signals stay on M2 to M5, below the top's M6 buses. M2 loses more of its tracks to the cells' pins.
set route_adjustments {M2 0.5 M3-M5 0.25}
set hold_margin 10
set route_setup_margin 0           ;# routed at +24.8 ps without one (r22)
set crosstalk_repair 1
set level_dont_use {}
set route_repair_design 1
