# Functional mode constraints

set crossing_max 12.86

# ---------------------------------------------------------------------------
# clocks

create_clock -name core_clk -period 13.333 [get_ports core_clk]
create_clock -name spi_rclk -period 12.860 [get_ports spi_rclk]
create_clock -name fc_clk -period 20.0 [get_ports fc_clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# The status clock is core_clk divided by two. It is defined on the divider's
# output buffer rather than on the register, so that the tree builder sees
# an ordinary cell output.
create_generated_clock -name tsclk -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_ts_div.u_buf/X]

# The forwarded copy of tsclk, against which the status outputs are timed.
create_generated_clock -name spi_tsclk -source [get_pins u_ts_div.u_buf/X] \
  -master_clock tsclk -divide_by 1 [get_ports spi_tsclk]

# Select the functional clock in every clock mux and hold the shift enable
# low, since neither scan_mode nor scan_en toggles in functional use.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# uncertainty, 3% of each period for setup
set_clock_uncertainty -setup 0.400 [get_clocks core_clk]
set_clock_uncertainty -setup 0.386 [get_clocks spi_rclk]
set_clock_uncertainty -setup 0.800 [get_clocks {tsclk spi_tsclk}]
set_clock_uncertainty -setup 0.600 [get_clocks {fc_clk pclk}]
set_clock_uncertainty -hold 0.050 [all_clocks]

# ---------------------------------------------------------------------------
# drivers, loads and derates

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs come with a typical view only, so their delays get a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]

# Hold every pin to 1.5 ns, the cell library's own limit at ss. The SRAM
# views limit their address and mask pins to 0.04 ns, the end of their
# tables, which no driver meets at ss: the flow repairs those pins to the
# views' default of 0.5 ns, and sign-off holds them to this limit. A limit
# of 0.5 ns on every pin cost 11% of cell area and left 3.7 ns of setup
# slack after the trees (runs/route-s8.rst).
set_max_transition 1.5 [current_design]

# ---------------------------------------------------------------------------
# port budgets

source /opt/signoff/sdc.tcl

# west: SPI-4.2 data, timed from the spi_rclk pin
set spi_inputs [get_ports {spi_rdat[*] spi_rctl[*]}]
set_input_delay -clock spi_rclk -max 5.0 $spi_inputs
set_input_delay -clock spi_rclk -min 1.0 $spi_inputs

# west: status against the forwarded spi_tsclk
set status_outputs [get_ports {spi_tstat[*]}]
set_output_delay -clock spi_tsclk -max 14.666 $status_outputs
set_output_delay -clock spi_tsclk -min -1.0 $status_outputs

# The forwarded clock leaves on core_clk edges through the divider. Bound
# that launch to half a core_clk period, which keeps its port from standing
# untimed and limits the insertion delay of the status clock.
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 6.667 [get_ports spi_tsclk]
set_output_delay {*}$outside -min 0.0 [get_ports spi_tsclk]

# east: Interlaken PCS on core_clk
set outside [at_mean_arrival core_clk]
set ilk_outputs [get_ports {ilk_tx_data[*] ilk_tx_ctrl[*] ilk_tx_valid}]
set_output_delay {*}$outside -max 6.0 $ilk_outputs
set_output_delay {*}$outside -min 0.0 $ilk_outputs
set_input_delay {*}$outside -max 6.5 [get_ports ilk_tx_ready]
set_input_delay {*}$outside -min 0.0 [get_ports ilk_tx_ready]

# east: out-of-band flow control, a bit on each fc_clk edge
set fc_inputs [get_ports {fc_data fc_sync}]
set_input_delay -clock fc_clk -max 9.0 $fc_inputs
set_input_delay -clock fc_clk -min 2.0 $fc_inputs
set_input_delay -clock fc_clk -clock_fall -max 9.0 -add_delay $fc_inputs
set_input_delay -clock fc_clk -clock_fall -min 2.0 -add_delay $fc_inputs

# north: APB on pclk
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$outside -max 10.0 $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max 10.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# ---------------------------------------------------------------------------
# scan paths

# The scan ports are unused in this mode. Give them core_clk budgets like
# the other north-edge ports, so that no port stands untimed.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 6.667 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 6.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# With scan_en held low every scan flop takes D, but the cell views time SCD
# regardless, and the lockup latches join unrelated clocks there. Bound the
# paths into SCD like a crossing and drop their hold check: the constraint
# check proves that each scan flop's SCE is low in this mode. Scan flops
# exist from the scan stage on.
set scan_data [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data] > 0} {
  set_max_delay $crossing_max -ignore_clock_latency -to $scan_data
  set_false_path -hold -to $scan_data
}

# ---------------------------------------------------------------------------
# asynchronous resets

# The reset ports are asserted asynchronously and released through a
# synchronizer in each domain. Bound their delay to the synchronizers and
# drop the hold check, which has no clock to refer to.
set reset_ports [get_ports {core_rst_n spi_rst_n fc_rst_n presetn}]
set_max_delay $crossing_max -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ---------------------------------------------------------------------------
# clock domain crossings

# SPI-4.2 sink to core: Gray write pointer, the FIFO words it qualifies,
# the sink's Gray counters, the sync level, the sink reset and the sink's
# view of the core reset, each through a two-flop synchronizer. Bound the
# delay to one spi_rclk period so that the words settle before the pointer
# that qualifies them.
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks spi_rclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_rclk] -to [get_clocks core_clk]

# core to SPI-4.2 sink: Gray read pointer and the core reset level, each
# through a two-flop synchronizer
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_rclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_rclk]

# SPI-4.2 sink to the status generator: the sync level, synchronized in tsclk
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks spi_rclk] -to [get_clocks tsclk]
set_false_path -hold -from [get_clocks spi_rclk] -to [get_clocks tsclk]

# flow control to core: one synchronizer per XON bit, per answer to a map
# change and per bit of the Gray CRC count, and one for the receiver's
# reset state
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks fc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fc_clk] -to [get_clocks core_clk]

# core to flow control: the core reset level and one toggle per map change,
# each through a two-flop synchronizer, and the channel map and block
# count, which change only while the receiver is held in reset or, for one
# port's map, while that port is disabled and empty
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fc_clk]

# APB to core: request toggle, with address and data held stable, and the
# APB reset and the APB side's view of the core reset, each through a
# two-flop synchronizer
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# core to APB: acknowledge toggle, with read data and error held stable,
# and the core reset and link levels, each through a two-flop synchronizer
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
