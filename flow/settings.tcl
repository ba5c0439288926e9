# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master fakeregfile_128x64
set macro_lefs [list $platform_dir/lef/$macro_master.lef]
set slow_lib_groups {AO INVBUF OA SIMPLE SEQ}
set slow_vts {LVT RVT SLVT}
set macro_libs [list $platform_dir/lib/NLDM/$macro_master.lib]
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set top_module olbia_fxs
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* DHL* DLL*}

# FLOORPLAN
set core_utilization 0.47            ;# scan netlist and macros over the core
set die_aspect 1.4                   ;# width over height
set core_margin 2.16                 ;# eight rows, forty sites

# The outline is fixed to the core that the utilization rule gave for the
# netlist of the RTL change after freeze (commit 2e6ecef), 258.822 x 183.600
# um. An empty list derives the core from the netlist again.
set frozen_core {4793 680}           ;# sites and rows
set west_cells {u_ingress.* u_csr.*}   ;# units of the west region
set middle_cells {u_egress.g_bank*}     ;# slot banks, beside their macros
set bank_macro_suffix .u_sram.u_macro    ;# a bank's macro under its own instance
set bank_store_cells {store_* u_store_gate* u_sram.*}   ;# a bank's cells that drive its macro
set bank_store_depth 12               ;# um beyond a macro's inner edge
set macro_orientations {MY R0}       ;# west and east macro of a pair, pins facing
set macro_x_step 0.432               ;# um, where sites (0.054) and M5 tracks (0.048) meet
set macro_x_phase {MY 0.0 R0 0.378}  ;# um past the core edge, modulo the step
set macro_row_halo {1.08 1.08}       ;# rows kept off a macro, x and y
set macro_pin_strip 2.7              ;# room for hold buffers at a macro's pin edge
set macro_pin_strip_density 30
set tap_distance 25

# units held to a core box, in shares of width and height
set unit_regions {
  {csr u_csr.* {0.03 0.03 0.22 0.40}}
}

# PINS
# pattern, edge, start and end as shares of the edge
set pin_sides {
  {{cl_*}                                     left   0.02 0.98}
  {{pcs_*}                                    right  0.02 0.98}
  {{apb_p*}                                   bottom 0.04 0.34}
  {{scan_*}                                   bottom 0.36 0.46}
  {{core_clk apb_clk core_rst_n apb_rst_n}    bottom 0.48 0.52}
  {{mgmt_*}                                   bottom 0.62 0.92}
}

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# M7 RESERVATION
set m7_reserved_share [expr {1.0 / 3.0}]
set m7_period_tracks 192             ;# 12.288 um, two periods across a macro pair

# POWER GRID
set supply_net VDD
set ground_net VSS
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_spacing 0.4
set macro_m7_shift 2.304             ;# um, 36 tracks from the gap centre to each added pair
set macro_m5_width 0.12
set macro_m5_pitch 1.08
set macro_m6_width 0.288
set macro_m6_pitch 2.7
set m6_m7_cut_pitch {0.34 0.08}

# SCAN
set scan_enable_port scan_en
# plain flop and its scan twin, by master name
set scan_twins {
  {DFFHQNx1_ASAP7_75t_(R|L|SL)} SDFHx1_ASAP7_75t_
  {DFFHQNx2_ASAP7_75t_(R|L|SL)} SDFHx2_ASAP7_75t_
  {DFFHQNx3_ASAP7_75t_(R|L|SL)} SDFHx3_ASAP7_75t_
}
# flops that stay out of the chains: reset synchronizers
set scan_exclude {u_core_reset.* u_apb_reset.*}

# PLACEMENT
set place_density 0.70
set eco_cells {u_csr.* u_egress.u_sequencer.*}
set eco_padding 5                    ;# sites each side of such a cell
set eco_density_limit 0.50           ;# around those cells, after placement
set bank_cells {u_egress.g_bank*}
set bank_padding 1                   ;# sites each side of a slot bank cell
set unit_edge_strip 2.16             ;# um each side of a unit region's north edge, during global placement
set unit_edge_strip_density 50       ;# percent
set grt_layer_adjustment 0.25
set place_setup_margin 0             ;# ps

# SCAN STITCHING
set scan_core_clock core_clk
set scan_apb_clock apb_clk
set scan_core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set scan_apb_chain 15
set scan_band_height 2.16            ;# serpentine band within a chain's strip, eight rows
set sync_instances {*_sync.*}        ;# registers of the two-flop synchronizers
set sync_stage_names {meta q}        ;# their first and second stage
set scan_enable_fanout 32            ;# loads left behind the port buffer once the tree is built
set scan_enable_buffer BUFx8_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R ;# last flop and scan enable into each scan output
set scan_out_buffer BUFx2_ASAP7_75t_R

# REPAIR
# Both modes hold the scan enable by case analysis, which leaves the nets of
# its tree without slews in the timer, while sign-off reads them as switching
# nets. Each repair of slew and load therefore takes the enable free, and
# keeps a margin for the extracted wires.
set repair_slew_margin 15            ;# percent of each slew limit
proc repair_design_switching {args} {
  set port [get_ports $::scan_enable_port]
  unset_case_analysis $port
  repair_design -slew_margin $::repair_slew_margin {*}$args
  # the functional constraints' value
  set_case_analysis 0 $port
}

# CLOCK TREE
set cts_macro_clock core_clk
set macro_clock_pins {wclk rclk}
set macro_clock_buffer BUFx12_ASAP7_75t_L   ;# drives one macro's two clock pins
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_wire_layer M5
set cts_cluster_size 24
set cts_cluster_diameter 20          ;# um
set cts_max_skew 30                  ;# ps, the port skew that sign-off allows
set cts_setup_margin 0               ;# ps
set cts_hold_margin 10               ;# ps, HOLD_SLACK_MARGIN

# ROUTING
# The global route keeps a fifth of M2, which holds the cells' pins and
# rails, for the detailed router, and a tenth of the layers above. The fresh
# route for the guides has come out one track over at single edges with
# other shares (M2 0.25 with M3-M7 0.05 on the buffered ports), and clean
# with these on the netlist before the freeze.
set grt_congestion_iterations 100
set grt_route_adjustments {M2 0.20 M3-M7 0.10}

# The detailed router starts on guides with at most this many tracks of
# overflow, single tracks at single gcell edges, which it resolves; its own
# rule check after the route is the gate. Fresh global routes of the frozen
# netlist left 4 to 16 such edges at every share tried, at the west edge of
# the CSR region beside the buffered client ports.
set grt_guides_overflow_limit 20     ;# tracks
set antenna_ratio_margin 30          ;# percent
set route_setup_margin 0             ;# ps
set drt_end_iterations 64
set drt_time_limit 14400             ;# s

# TIMING ECO
# The stage reads the constraints on extracted wires, where the port
# reference of each clock is within a picosecond of the register that
# sign-off takes. On the routed block the timer read the port paths' hold at
# the fast corner up to 2.1 ps better than sign-off against the same
# register, hence the allowance. The setup margin is kept on the port paths
# for a later ECO.
set eco_setup_margin 5               ;# ps
set eco_hold_margin 5                ;# ps
set eco_port_hold_allowance 3        ;# ps, taken off each input's minimum delay
set eco_port_setup_margin 10         ;# ps, left to the port paths by the hold repair
set eco_port_hold_inputs {
  core_clk {cl_valid cl_client* cl_count* cl_data* pcs_req* mgmt_valid mgmt_instance* mgmt_channel mgmt_data*}
  apb_clk {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
}

# FINISH
set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
set extraction_rules $platform_dir/rcx_patterns.rules
