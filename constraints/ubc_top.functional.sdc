# Top level: drivers and port budgets of the two functional modes
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {fft* grant_data* grant_valid grant_last out_ready}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports scan_in*]

# FFT samples
set sample_inputs [get_ports fft*]
set_input_delay {*}$dsp_at -max 2.9 $sample_inputs
set_input_delay {*}$dsp_at -min 0.0 $sample_inputs

# Grant stream
set grant_inputs [get_ports {grant_data* grant_valid grant_last}]
set_input_delay {*}$dsp_at -max 3.6 $grant_inputs
set_input_delay {*}$dsp_at -min 0.0 $grant_inputs
set_output_delay {*}$dsp_at -max 3.6 [get_ports grant_ready]
set_output_delay {*}$dsp_at -min 0.0 [get_ports grant_ready]

# Output stream
set output_stream [get_ports {out_i* out_q* out_leaf* out_subch* out_sym_start out_valid}]
set_input_delay {*}$dsp_at -max 3.3 [get_ports out_ready]
set_input_delay {*}$dsp_at -min 0.0 [get_ports out_ready]
set_output_delay {*}$dsp_at -max 3.3 $output_stream
set_output_delay {*}$dsp_at -min 0.0 $output_stream
