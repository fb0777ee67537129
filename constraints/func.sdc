# Caracas-SSI functional mode, times in ps and loads in fF

# clk
create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low so the scan muxes and clock gate test enables stay in capture.
# Shift times scan_en and the scan paths.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files ship only a typical view, so they get 10% either way
# in place of a slow and a fast corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Register beats
set rb_inputs [get_ports {rb_valid rb_data[*] rb_emask[*] rb_field[*] rb_tag[*]}]
set_input_delay {*}$outside -max 375 $rb_inputs
set_input_delay {*}$outside -min 0 $rb_inputs
set_output_delay {*}$outside -max 375 [get_ports rb_ready]
set_output_delay {*}$outside -min 0 [get_ports rb_ready]

# Descriptors
set desc_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -max 420 $desc_inputs
set_input_delay {*}$outside -min 0 $desc_inputs
set_output_delay {*}$outside -max 420 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# Lines and credits
set line_outputs [get_ports {ln_valid ln_data[*] ln_be[*] ln_addr[*] ln_elem[*] ln_tag[*]}]
set_output_delay {*}$outside -max 470 $line_outputs
set_output_delay {*}$outside -min 0 $line_outputs
set_input_delay {*}$outside -max 470 [get_ports ln_credit]
set_input_delay {*}$outside -min 0 [get_ports ln_credit]

# Faults
set fault_inputs [get_ports {flt_valid flt_tag[*] flt_line[*]}]
set_input_delay {*}$outside -max 420 $fault_inputs
set_input_delay {*}$outside -min 0 $fault_inputs

# Completions
set completion_outputs [get_ports {cmp_valid cmp_tag[*] cmp_fault cmp_elem[*]}]
set_output_delay {*}$outside -max 420 $completion_outputs
set_output_delay {*}$outside -min 0 $completion_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 515 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 515 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# Reset and scan, half the period
set test_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 469 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 469 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
