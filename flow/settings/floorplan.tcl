# Floorplan

# Outline: 1.4 wide to 1 tall at 52% of the first placed netlist, standard cells and macros
# over the core. die_size holds the outline frozen with the RTL, which is what these two
# settings gave the frozen netlist.
set utilization 0.52
set aspect_ratio 1.4
set die_size {263.088 187.920}
set core_margin 2.16

# Macros
set store_master fakeram_256x128
set reorder_master fakeram7_64x256
set store_channel 8.0
set reorder_channel 10.0
set row_halo 1.0
set min_tapped_row 14.0

# Pins
set west_layer M4
set east_layer M4
set north_layer M5
set south_layer M5
set pin_groups {
  west {gram_*}
  east {inv_*}
  north {csr_* reg_clk reg_rst_n}
  south {core_clk core_rst_n scan_* test_mode}
}

# Taps
set tap_distance 25

# Power grid (um); M7 straps are placed on free tracks by the rule set
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap_triples 28
set m8_strap {width 1.6 spacing 1.6 pitch 20.0 offset 2.0}
set m9_strap {width 1.6 spacing 1.6 pitch 20.0 offset 2.0}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.4 offset 0.5}

# M7 round a V7 cut on two opposite sides, as the kit's deck wants (rule V7.M7.EN.1)
set v7_m7_enclosure 0.011

# The kit's deck wants 45 nm between V6 cuts and passes V8 arrays only at this pitch
set m6_m7_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}
