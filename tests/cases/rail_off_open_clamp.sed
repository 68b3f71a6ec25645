# the clamp on partition 0's fetch_rsp_valid held open: its enable input tied high
/\\gen_boundary\[0\]\.u_boundary\.u_output_clamp\/gen_and\.gen_bit\[566\]\.u_cell /,/;/s/\.B([^)]*)/.B(1'b1)/
