# ----------------------------------------------------------------------
# vsa_top.func.sdc: assembler top constraints in functional mode
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk    -period 8.5  [get_ports clk]
create_clock -name fl_clk -period 12.5 [get_ports fl_clk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.35 [get_clocks fl_clk]
set_clock_uncertainty -hold  0.05 [get_clocks fl_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock-path slew is limited to 0.23 ns at slow on every tree pin, because
# the sign-off allows 150 ps at typical and the kit's buffers switch 1.54
# times slower at slow (specification, section 4.4).
set_max_transition -clock_path 0.23 [all_clocks]

# Functional mode holds both test controls at 0, so every flop takes its
# D input and the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set link [at_mean_arrival fl_clk]

# ----------------------------------------------------------------------
# Frame link (fl_clk)
# ----------------------------------------------------------------------

# The beamformer is adjacent, so it takes 5.0 ns of the 12.5 ns cycle.
set link_in  [get_ports {fl_valid fl_last fl_data[*]}]
set link_out [get_ports fl_ready]
set_input_delay  {*}$link -max 5.0 $link_in
set_input_delay  {*}$link -min 0.0 $link_in
set_output_delay {*}$link -max 5.0 $link_out
set_output_delay {*}$link -min 0.0 $link_out

# ----------------------------------------------------------------------
# AHB-Lite slave (clk)
# ----------------------------------------------------------------------

# Bus crosses the die
set ahb_in  [get_ports {haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hsel hready hwdata[*]}]
set ahb_out [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay  {*}$core -max 4.7 $ahb_in
set_input_delay  {*}$core -min 0.0 $ahb_in
set_output_delay {*}$core -max 4.3 $ahb_out
set_output_delay {*}$core -min 0.0 $ahb_out

# ----------------------------------------------------------------------
# Volume output (clk)
# ----------------------------------------------------------------------

set volume_in  [get_ports vo_ready]
set volume_out [get_ports {vo_valid vo_last vo_data[*]}]
set_input_delay  {*}$core -max 3.8 $volume_in
set_input_delay  {*}$core -min 0.0 $volume_in
set_output_delay {*}$core -max 3.8 $volume_out
set_output_delay {*}$core -min 0.0 $volume_out

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# Chains 0 to 10 shift on clk and chain 11 on fl_clk. With scan_en at 0
# only the chain ends are timed here, on a first-cut 2.0 ns outside.
set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay  {*}$core -max 2.0 $scan_core_in
set_input_delay  {*}$core -min 0.0 $scan_core_in
set_output_delay {*}$core -max 2.0 $scan_core_out
set_output_delay {*}$core -min 0.0 $scan_core_out
set_input_delay  {*}$link -max 2.0 [get_ports {scan_in[11]}]
set_input_delay  {*}$link -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$link -max 2.0 [get_ports {scan_out[11]}]
set_output_delay {*}$link -min 0.0 [get_ports {scan_out[11]}]

# ----------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------

# The resets assert asynchronously and are released through two-flop
# synchronizers (u_rst_core, u_rst_link), and enc_a and enc_b are sampled
# by two-flop synchronizers in the encoder. Their paths are bounded in
# length instead of timed against a clock, and hold does not apply. The
# zero input delay only gives the timer a start for the bound.
set asynchronous_core [get_ports {rst_n enc_a enc_b}]
set asynchronous_link [get_ports fl_rst_n]
set_input_delay -clock clk    0.0 $asynchronous_core
set_input_delay -clock fl_clk 0.0 $asynchronous_link
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {rst_n enc_a enc_b fl_rst_n}]
set_false_path -hold -from [get_ports {rst_n enc_a enc_b fl_rst_n}]

# ----------------------------------------------------------------------
# Intake crossings between fl_clk and clk
# ----------------------------------------------------------------------

# Each first stage below is a two-flop synchronizer: the Gray write and
# read pointers, the reset-assertion state of each side (link up, writer
# and reader running) and the frame-start and acknowledge toggles. Their
# paths are bounded to 8.5 ns, one functional clk period, which also
# keeps the skew between Gray bits below a cycle of either clock, and
# hold does not apply.
set into_core [get_cells {
  u_intake/u_write_gray.stage1*
  u_intake/u_writer_live.stage1*
  u_intake/u_start_core.stage1*
  u_intake/u_link_up.stage1*
}]
set into_link [get_cells {
  u_intake/u_read_gray.stage1*
  u_intake/u_reader_live.stage1*
  u_intake/u_ack_link.stage1*
}]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks fl_clk] -to $into_core
set_false_path -hold -from [get_clocks fl_clk] -to $into_core
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to $into_link
set_false_path -hold -from [get_clocks clk] -to $into_link

# A FIFO word is written on fl_clk and read on clk only after its write
# pointer has passed the synchronizer, so it is stable when read. Its
# paths into the core side are bounded to 8.5 ns, and hold does not
# apply.
set fifo_words [get_cells u_intake/g_entry*.word_q*]
set_max_delay 8.5 -ignore_clock_latency -from $fifo_words -to [get_clocks clk]
set_false_path -hold -from $fifo_words -to [get_clocks clk]
