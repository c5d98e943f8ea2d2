# One scan_out follows its last flop whatever scan_en is.
/ scan_out_gate_0 /,/;/s/\.A([^)]*)/.A(1'b1)/
