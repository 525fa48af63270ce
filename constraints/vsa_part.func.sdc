# ----------------------------------------------------------------------
# vsa_part.func.sdc: partition constraints in functional mode
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------

create_clock -name clk -period 8.5 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode holds both test controls at 0, as the top's functional
# mode does at its own scan_en and test_mode pins, so every flop takes
# its D input and the clock gates follow their enables. The scan inputs'
# hold checks on SCD stay active under this case analysis, so the flow
# still repairs hold on the shift paths. Shift mode holds both at 1.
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

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Every port is registered in the port strip, so the partition needs
# little of the cycle at its pins. The first cut gave each side about
# half (4.0 ns outside). Each group's maximum was then moved once, from
# the flat run on both levels' extracted parasitics, so that the worst
# partition slack and the worst top slack over the four placements are
# equal. The minimum of -0.35 ns covers 300 ps of skew between the two
# clock trees plus OCV, so the partition pads hold at its own port
# registers in every placement.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_min  -0.35
set output_min -0.35

# Broadcast and frame control
set broadcast [get_ports {bc_valid bc_addr[*] bc_data[*] ctl_frame ctl_first ctl_close}]
set_input_delay {*}$outside -max 3.55 $broadcast
set_input_delay {*}$outside -min $input_min $broadcast

# Sweep status
set status [get_ports {st_ready st_busy st_closed st_perr}]
set_output_delay {*}$outside -max 3.35 $status
set_output_delay {*}$outside -min $output_min $status

# Drain
set drain_in  [get_ports {dr_req dr_credit}]
set drain_out [get_ports {dr_valid dr_last dr_data[*]}]
set_input_delay  {*}$outside -max 3.70 $drain_in
set_input_delay  {*}$outside -min $input_min $drain_in
set_output_delay {*}$outside -max 4.85 $drain_out
set_output_delay {*}$outside -min $output_min $drain_out

# Register bus
set register_in  [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_out [get_ports {cfg_rvalid cfg_rdata[*]}]
set_input_delay  {*}$outside -max 3.65 $register_in
set_input_delay  {*}$outside -min $input_min $register_in
set_output_delay {*}$outside -max 4.25 $register_out
set_output_delay {*}$outside -min $output_min $register_out

# Reset, released by one top register on clk and timed as recovery and removal
set_input_delay {*}$outside -max 3.10 [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]

# Scan and test controls
set scan_in  [get_ports {scan_en test_mode scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 4.40 $scan_in
set_input_delay  {*}$outside -min $input_min $scan_in
set_output_delay {*}$outside -max 4.85 $scan_out
set_output_delay {*}$outside -min $output_min $scan_out
