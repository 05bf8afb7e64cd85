tb/ffbp_tb.sv
