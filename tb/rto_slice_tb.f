model/rto_model_pkg.sv
tb/rto_slice_tb.sv
