# Flow settings

set design elaeagnus_brg
set root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir [file normalize $::env(FLOW_DIR)]
} else {
  set flow_dir $root/build/flow
}
set reports $flow_dir/reports
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

# kit
set pdk $::env(PDK_ROOT)/sky130A
set cell_dir $pdk/libs.ref/sky130_fd_sc_hd
set tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $cell_dir/lef/sky130_fd_sc_hd.lef
set lib_ss $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set lib_ff $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# SRAM macros: run-time copies of their views live under the build folder
set sram_2k sky130_sram_2kbyte_1rw1r_32x512_8
set sram_1k sky130_sram_1kbyte_1rw1r_8x1024_8
set sram_masters [list $sram_2k $sram_1k]
set macro_dir $flow_dir/macros
set macro_lefs {}
set macro_libs {}
foreach master $sram_masters {
  lappend macro_lefs $macro_dir/$master.lef
  lappend macro_libs $macro_dir/$master.lib
}

# constraints
set sdc_func $root/constraints/func.sdc
set sdc_shift $root/constraints/shift.sdc

# synthesis
set synth_script [expr {[info exists ::env(SYNTH_SCRIPT)] ? $::env(SYNTH_SCRIPT) : "delay"}]
set synth_period_ps 13333
# Registers with a load enable map to edfxtp, one cell where a plain flop
# and its feedback gates take three; the scan step gives each its sedfxtp.
set dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxbp_1
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dfbb*
  sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}
set tie_cell sky130_fd_sc_hd__conb_1
set buffer_cell sky130_fd_sc_hd__buf_4

# floorplan: the outline fixed at RTL freeze, and the utilization that the
# floorplan check expects in it
set die_width 5909.16
set die_height 1496.00
set utilization 0.40
set core_margin 10.0
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set south_channel 100.0
set read_channel 120.0
set macro_gap 120.0
set north_band_min 150.0
set row_pitch 6.9
set row_offset 0.8
set macro_halo 2.0

# pins: ports by edge, in order along it (north to south on the sides, west
# to east on the north edge); each source clock enters beside its data, and
# core_clk at the middle of the north edge, over the macro rows
set pin_hor_layer met3
set pin_ver_layer met2
set pins_west {
  spi_tstat[*] spi_tsclk spi_rdat[127:64] spi_rctl[*] spi_rclk spi_rdat[63:0]
}
set pins_east {
  ilk_tx_valid ilk_tx_ctrl[*] ilk_tx_data[*] ilk_tx_ready fc_data fc_clk fc_sync
}
set pins_north {
  presetn pclk paddr[*] psel penable pwrite pwdata[*] prdata[*] pready pslverr
  core_clk
  core_rst_n spi_rst_n fc_rst_n scan_mode scan_en scan_clk scan_in[*] scan_out[*]
}
set pins_south {}
set root_pin core_clk
set north_pin_span 0.4
set side_pin_margin 20.0

# power grid
set strap_width_met4 1.6
set strap_pitch_met4 54.28
set strap_width_met5 1.6
set strap_pitch_met5 54.4

# placement
# The macros block met1 to met4, so the north band and the read channel
# carry all of their own wiring: at 0.55 their tiles ran at 90 to 94% of
# capacity (runs/placed-compact.rst), so the cells are spread further.
set place_density 0.40
# Each cell is placed with this many free sites on either side. Unpadded,
# the west block's cells reached 62% local density and the first routing
# pass left 126,692 met1 shorts; padded by 2, the global route has no
# overflow (runs/route-s9.rst). The legalizer takes no padding, since with
# the read-channel fence it crashes in its group placement.
set place_padding 2
set timing_overflow {20}
set tree_fanout 100
set tree_group 32
set dont_use_place {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
}
set min_route_layer met1
set max_route_layer met4

# scan
set scan_twins {
  sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp
  sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp
  sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
  sky130_fd_sc_hd__dfrtn sky130_fd_sc_hd__sdfrtn
  sky130_fd_sc_hd__dfxbp sky130_fd_sc_hd__sdfxbp
  sky130_fd_sc_hd__dfrbp sky130_fd_sc_hd__sdfrbp
  sky130_fd_sc_hd__dfsbp sky130_fd_sc_hd__sdfsbp
  sky130_fd_sc_hd__dfbbn sky130_fd_sc_hd__sdfbbn
  sky130_fd_sc_hd__dfbbp sky130_fd_sc_hd__sdfbbp
  sky130_fd_sc_hd__edfxtp sky130_fd_sc_hd__sedfxtp
}
set scan_chains 8

# clock trees
# Two levels of groups are cut from the leaves up, each group within a
# half-perimeter (um), and each group of the upper level is a branch with
# a buffer of its own beside the clock mux. Leaves of up to 64 registers
# within 600 um left 14,195 of 16,223 clock pins over 150 ps at tt, the
# limit for clock pins; compact leaves of 36 stayed just under it. Branches
# of 8 leaves within 600 um gave core_clk 144 branch wires, which overflowed
# the global route around the root 4,373 times; 16 within 1000 um give 70
# and 1,231 overflows (runs/route-s9.rst).
set clock_fanouts {24 16}
set clock_spans {200 1000}
# Sixteen branches to a fan-out buffer saved a fan-out stage but loaded the
# mux with ten buffers, and the latest leaf came 0.13 ns later (3.705
# against 3.575 ns at ss, runs/route-s8.rst).
set clock_near_fanout 12
# buf_16 is about 0.06 ns a stage faster than clkbuf_16 at ss
set clock_buffer sky130_fd_sc_hd__buf_16
set clock_mux sky130_fd_sc_hd__mux2_8
set clock_wire_max 1000
# A branch wire from the root is never divided, since every one is faster
# without a repeater. The one repeater that 4 mm allowed, on a 4.0 mm
# branch to the east end, put that branch 0.37 ns after an undivided
# 3.85 mm one and set core_clk's latest leaf (pass17, runs/route-s10.rst).
set clock_top_wire_max 5000
# delay cells with their delay at ss and the late derate when driving a leaf buffer
set clock_delays {
  sky130_fd_sc_hd__clkdlybuf4s50_1 1.02 sky130_fd_sc_hd__clkdlybuf4s25_1 0.70
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.54 sky130_fd_sc_hd__clkbuf_1 0.37
}
# the same cells driving a clock mux input, for matching the shift clock
set mux_input_delays {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.87 sky130_fd_sc_hd__clkdlybuf4s25_1 0.52
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.40 sky130_fd_sc_hd__clkbuf_1 0.20
}

# timing repair
set setup_margin 0.0
set setup_passes 10
set setup_tns_percent 10
set hold_margin 0.05
set hold_buffer_percent 8

# routing
set min_clock_layer met3
set diode_cell sky130_fd_sc_hd__diode_2
# OpenRCX rules of the kit, one set a corner: max RC at ss and min RC at
# ff, as sign-off times them, and nominal for the hand-off SPEF
set rcx_dir $pdk/libs.tech/openlane
set rcx_rules [dict create \
  ss $rcx_dir/rules.openrcx.sky130A.max.calibre \
  ff $rcx_dir/rules.openrcx.sky130A.min.calibre \
  nom $rcx_dir/rules.openrcx.sky130A.nom.calibre]
set filler_cells {
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
set decap_cells {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
}

# Stop the router after twenty iterations, in the first route, its antenna
# round and each post-route repair. On the padded placement the passes
# after the fifth took two to four minutes each and still removed 50 to
# 300 violations, and 689 were left after the eighth (runs/route-s9.rst).
# An incremental route leaves the routed nets alone in its first
# iterations, so a short repair route lays new wires over old
# (runs/route-s7.rst).
set route_end_iteration 20
