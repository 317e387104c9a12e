# Layout settings of piculet_cgj, by stage (um unless noted)

# Design and kit
set top piculet_cgj
set platform $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set vt_suffixes {L R SL}
set macro_masters {fakeram_256x64 fakeram7_64x28}
set dont_use_cells {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}
set tap_master TAPCELL_ASAP7_75t_L

# Floorplan
# Cells, taps and macros over the core; the outline is 3:2, wider than high.
set core_utilization 0.56
set core_aspect 1.5
# Core width and height, fixed at RTL freeze from 56% of the synthesized area (3,966 sites by
# 529 rows); the die adds core_margin on every side, 216.324 x 144.990 um.
set core_size {214.164 142.830}
# Keeps the core's straps off the pins at the die edge; a whole number of rows and sites.
set core_margin 1.08
set macro_halo 2.0
set quad_channel 20.0
# Twenty M4 tracks between the two macros of a column
set stack_gap 0.96
set min_gap_width 10.0
set way_pattern {u_scoreboard.*}
set store_pattern {u_store.*}
set heads_pattern {u_list_heads.*}

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 2.0
set west_ports {cmd_* cpl_*}
set south_ports {jrn_*}
set east_ports {rep_* rclk rrst_n}
set north_ports {clk rst_n err_status* test_mode scan_en scan_in* scan_out* mbist_*}

# Taps
set tap_distance 25

# Routing layers
# M8 and M9 carry only the power mesh.
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set bump_pitch 50.0
set bump_offset 25.0
set bump_patch 20.0
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set mesh_width 1.6
# M8 and M9 carry only power, so their straps stand at the deck's 1.0 um spacing for wide metal.
set mesh_step 2.6
set macro_m5_pitch 2.16
# Smaller than the row halo, so that the rails next to a macro still meet the core straps
set macro_grid_halo 1.0

# Scan
set scan_chains 16
set scan_rclk_chain 15
set sync_first_stage_pattern {*_sync.meta_q*}
# Falling-edge flops have no twin, so they stay out of the chains as the reset chains do.
# Behind a rising-edge flop one would take that flop's bit in the same shift cycle, and at a
# chain's head its scan input would have no time after the port budget.
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Spare cells
# One group per spare_pitch square, half a pitch off the tap columns; each group spreads over
# a few rows within spare_group_width. Kinds, masters and counts; the two east columns of groups
# adds rclk flops.
set spare_pitch 25.0
set spare_reach 18.0
set spare_group_width 4.0
set spare_vt R
set spare_cells {
  dff SDFHx1 2
  inv INVx3 2
  buf BUFx4 2
  nand2 NAND2x1 2
  nor2 NOR2x1 2
  and2 AND2x2 1
  or2 OR2x2 1
  xor2 XOR2x1 1
  aoi21 AOI21x1 2
  oai21 OAI21x1 2
  aoi22 AOI22x1 2
}
set spare_rclk_flops 2

# Placement
set place_density 0.62
set place_seed 1
set port_buffer BUFx2_ASAP7_75t_L
