tb/shp_tb_pkg.sv
tb/shp_ref_model.sv
tb/shp_store_checks.sv
tb/jurmala_shp_tb.sv
tb/shp_append_wait_monitor.sv
tb/shp_reset_skew.sv
