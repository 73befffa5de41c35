# Flow settings

# Design
set design_name xcor
set_thread_count $::env(NUM_CORES)

# Cells
set site_name unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}

# Routing layers
set signal_layers met1-met4
set clock_layers met3-met4
set pin_layer_horizontal met3
set pin_layer_vertical met4
set tracks {
  li1  0.23 0.46 0.17 0.34
  met1 0.17 0.34 0.17 0.34
  met2 0.23 0.46 0.23 0.46
  met3 0.34 0.68 0.34 0.68
  met4 0.46 0.92 0.46 0.92
  met5 1.70 3.40 1.70 3.40
}

# Floorplan
set core_utilization 0.46
set core_aspect 1.5
set core_margin {10.12 10.88}
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set macro_rows {
  north MX {*u_refstore?u_bank0?* *u_refstore?u_bank1?* *u_refstore?u_bank2?* *u_gatestate?u_bank_even?*}
  south R0 {*u_refstore?u_bank3?* *u_refstore?u_bank4?* *u_refstore?u_bank5?* *u_gatestate?u_bank_odd?*}
}
set macro_edge_space 50.0
set macro_gap 50.0
set macro_halo 10.0
set macro_y_grid 6.9
set macro_top_offset 0.8
set channel_min_height 200.0
set tap_distance 14

# Pin sides
set pin_sides {
  west   {smp_*}
  east   {host_in_* clk_host rst_host_n host_out_*}
  corner {clk_smp rst_smp_n}
  south  {scan_in* scan_out* test_mode scan_en}
}
set pin_step_tracks 6
set corner_pin_step 10.0

# Power grid
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set strap_met4 {1.6 27.14 13.57}
set strap_met5 {1.6 27.2 13.6}
set macro_grid_halo 3.0

# Scan
set scan_chains {clk_smp 7 clk_host 1}
set scan_column_width 60.0
set sync_flop_pattern {^(.*)stage_q\\?\[([0-9]+)\\?\]}
set scan_out_gate sky130_fd_sc_hd__and2_2

# Placement
set place_density 0.50
# Tie cells and and2_0 keep a site free on each side. and2_0 has a poly-contact (npc) tab
# 0.16 um inside its edge, so a neighbour whose npc reaches its own edge there breaks the
# 0.27 um npc spacing rule; conb_1 does the same beside some cells.
set padded_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# SRAM input drivers
set sram_pin_buffer sky130_fd_sc_hd__buf_4
set sram_pin_gap 2.0

# Grade settings
# A speed grade names a file of its own settings in FLOW_SETTINGS, which is read after these.
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}
