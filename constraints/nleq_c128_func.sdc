# Functional mode of the 128-context part

# Clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Mode
# Scan shift is off: scan_en is held low, so that the clock gates follow their
# functional enables and the SRAMs may be enabled. The shift mode times scan_en.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads at the block edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input stream from carrier recovery
set stream_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*]}]
set_input_delay {*}$outside -max 578 $stream_in
set_input_delay {*}$outside -min 0 $stream_in

# Output stream to the soft demapper
set stream_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*]}]
set_output_delay {*}$outside -max 400 $stream_out
set_output_delay {*}$outside -min 0 $stream_out

# Reset and scan
set control_in [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 445 $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max 445 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
