# SETUP
set design snoop_filter
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
set netlist [expr {[info exists ::env(LAYOUT_NETLIST)] ? $::env(LAYOUT_NETLIST) : "build/synth/snoop_filter.v"}]
set sdc_file [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : "flow/constraints/snoop_filter.sdc"}]
set thread_count 8

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram7_256x34.lef \
  $platform_dir/lef/fakeram_256x64.lef]

# Slow-corner views of the graded kit, cells first so that they set the units
set slow_lib_patterns {lib/asap7sc7p5t_*_SS_*.lib* lib/fakeram*.lib}

# Resistance of the supply-only layers, from the extraction rules
set supply_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# FLOORPLAN
# A 1.6:1 die of 4744 sites by 593 rows, sized at RTL freeze so that cells, taps and macros fill
# 53% of the L. The notch corner at 0.6 W and 0.55 H is rounded to the nearest site and row.
set site asap7sc7p5t
set die_width 256.176
set die_height 160.11
set notch_x 153.684
set notch_y 88.02
set core_margin 1.08
set signal_layers M2-M7
set top_signal_layer M7
set clock_layers M4-M7

# MACROS
set macro_halo 1.08
set macro_channel 7.6
set macro_y_grid 0.048
set macro_x_grid 0.001
set tag_macro fakeram7_256x34
set backptr_macro fakeram_256x64

# Each row lists its slots from west to east: a macro as {bank kind way orientation}
# or the word channel. Pin edges face each other across every channel.
set macro_rows {
  north {
    anchor west side north
    slots {
      {0 tag 0 MY} channel {0 tag 1 R0} {0 tag 2 MY} channel {0 tag 3 R0}
      {0 backptr - MY} channel {1 backptr - R0}
      {1 tag 0 MY} channel {1 tag 1 R0} {1 tag 2 MY} channel {1 tag 3 R0}
    }
  }
  south_east {
    anchor east side south
    slots {
      {2 backptr - R0} {2 tag 0 MY} channel {2 tag 1 R0} {2 tag 2 MY} channel {2 tag 3 R0}
    }
  }
  south_west {
    anchor west side south
    slots {
      {3 tag 0 MY} channel {3 tag 1 R0} {3 tag 2 MY} channel {3 tag 3 R0} {3 backptr - MY}
    }
  }
}

# SPARE CELLS
# Islands of one row each, on a square grid over the standard-cell area, for logic changes in the
# metal layers alone. The kit has no 2:1 mux, so the AND-OR with one of the inverters makes one.
set spare_pitch 23.0
set spare_macro_clearance 5.0
set spare_search_reach 5.0
set spare_shift_step 2.5
set spare_island_cells {
  tie TIELOx1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  inv_a INVx1_ASAP7_75t_R
  inv_b INVx1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  buf BUFx4_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
  nand2_fast NAND2x1_ASAP7_75t_SL
  inv_fast INVx1_ASAP7_75t_SL
}

# SRAM CLOCKS
# Lead of the SRAMs' clock over the registers' mean arrival, in ps, the reach of an SRAM buffer's
# feed in um, the weight of that distance in the choice, in ps per um, the SRAM buffers that one
# feed net may take, and where the buffer stands between its feed and the SRAM, as a share of the
# way. With a reach of 90 um, three buffers on one upper-level net and the buffer halfway, the
# feed net's slew reached 65 ps at SS and the SRAM buffers' output 61 ps.
set sram_clock_lead 5.0
set sram_feed_reach 65.0
set sram_feed_distance_weight 0.2
set sram_feed_buffers 2
set sram_buffer_share 0.6

# TRUNK PINS
# Distance in um that a pin of a trunk net keeps from an M5 strap, so that its via stack finds a
# free M5 track above it, and the shortest span in um between the two pins of a trunk net from a
# cell to one load, so that the router takes it up to the trunk layers.
set trunk_pin_strap_reach 0.10
set trunk_min_span 1.0

# TIMING REPAIR
# Slack to aim for, in ps. Sign-off must see 10 ps of hold in every mode and corner, and a parent's
# flat timing reads hold a few picoseconds worse than the block alone, so the routed block keeps
# 15 ps. The hold repairs mend only the ends that miss the aim and pad no others, so the ends lie
# at the aim as the router extracts them; OpenROAD's final extraction read them 2.2 ps lower at FF,
# and the aim is 18 ps. The setup aim keeps the routed design above the 52 ps of setup slack that
# the first signed-off layout had at 850 MHz, now at 1.0 GHz.
set setup_margin 60
set hold_margin 18

# Data slew limit of the repairs at FF, in ps. A net's slew at FF is about 0.48 of its slew at SS
# (the scan enable's worst pin: 152 ps at FF, 316 ps at SS), so 70 ps at FF keeps a net that a
# fast-corner hold repair touches under the 150 ps limit at SS, which that session does not load.
set fast_repair_max_transition 70

# Data slew limit of the last limits repair at SS, in ps. The router's extraction read a port
# buffer's net at under 150 ps where OpenROAD's, which gives the final SPEF, read 151 ps.
set limits_repair_max_transition 140

# Clock slew aim of the clock net drivers' sizing on global routes at SS, in ps. The final
# extraction read the tree's slowest net 1 ps under its global-route estimate, and 5 ps more keep
# the 60 ps limit.
set clock_slew_aim 55.0

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_depth 0.2

# Each group gives the edge, the stretch of it in microns and the ports, as
# regular expressions in the order in which they are laid out
set pin_groups {
  {west 47.0 105.0 {^h2d_ ^d2h_}}
  {south 71.0 119.5 {{^scan_in\[[0-7]\]$} {^scan_out\[[0-7]\]$} ^dma_ ^scan_en$ ^scan_mode$ ^rst_n$}}
  {south 122.5 170.0 {^dc_ {^scan_in\[([89]|1[0-5])\]$} {^scan_out\[([89]|1[0-5])\]$}}}
  {north 4.0 141.0 {^apb_ ^pclk$ ^presetn$}}
  {notch_south 157.0 209.0 {^ats_inv_page}}
  {notch_west 90.0 110.0 {^ats_inv_(valid|ready|index) ^ats_cpl_}}
}
set clock_port clk

# POWER
set power_net VDD
set ground_net VSS
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m5_macro_strap {width 0.12 spacing 0.072 pitch 2.88 offset 1.0}
# The M8 straps stand in pairs, VSS and VDD 3 um apart, every 12.6 um from y = 3 um to y = 157.2 um
# (2.9 um below the north edge), so that each rail has a strap along both edges and none lies more
# than 12.6 um from a point. With one strap of each net every 25 um, the north edge lay 16 um beyond
# the last VDD strap, the M5 straps carried the current that far, and the drop peaked there.
set m8_strap {width 1.6 spacing 1.4 pitch 12.6 offset 1.92}
set m9_strap {width 1.6 spacing 10.9 pitch 25.0 offset 5.0}
set stack_cut_pitch 0.078
set top_cut_pitch 0.114
set stack_max_rows 2

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 30.0

# SCAN
set scan_chain_count 16
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFHQx4  SDFHx4
}
set scan_band_height 5.4
set sync_pattern {*sync*}

# PLACEMENT
set place_density 0.62
set utilization_band {48.0 60.0}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
