tb/mrg_ref_model.sv
tb/alphorn_mrg_tb.sv
