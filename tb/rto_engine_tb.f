model/rto_model_pkg.sv
tb/rto_engine_tb.sv
