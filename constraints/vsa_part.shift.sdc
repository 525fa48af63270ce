# ----------------------------------------------------------------------
# vsa_part.shift.sdc: partition constraints in scan shift mode
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift holds both controls at 1, so every flop takes its scan input and
# every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# The top's scan ports take 10 ns of the 40 ns shift cycle, and the
# partition gives its neighbours the same. The minimum matches the
# functional mode, since the two clock trees are the same.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set input_max   10.0
set input_min  -0.35
set output_max  10.0
set output_min -0.35

# Scan chains
set_input_delay  {*}$outside -max $input_max  [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min $input_min  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]

# Functional ports, which the top keeps in shift as well
set inputs [get_ports {rst_n bc_* ctl_* dr_req dr_credit cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set outputs [get_ports {st_* dr_valid dr_last dr_data[*] cfg_rvalid cfg_rdata[*]}]
set_input_delay  {*}$outside -max $input_max  $inputs
set_input_delay  {*}$outside -min $input_min  $inputs
set_output_delay {*}$outside -max $output_max $outputs
set_output_delay {*}$outside -min $output_min $outputs
