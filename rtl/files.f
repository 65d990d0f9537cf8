rtl/shp_sync_bit.sv
rtl/shp_reset_sync.sv
rtl/shp_reset_crossing.sv
rtl/shp_clock_gate.sv
rtl/shp_bank_ram.sv
rtl/shp_link_ram.sv
rtl/shp_queue_ram.sv
rtl/shp_ingress_ram.sv
rtl/shp_ingress.sv
rtl/shp_cell_writer.sv
rtl/shp_free_map.sv
rtl/shp_bank_array.sv
rtl/shp_egress.sv
rtl/shp_link_store.sv
rtl/shp_queue_manager.sv
rtl/shp_refill.sv
rtl/shp_prefetch.sv
rtl/shp_credit.sv
rtl/shp_csr_port.sv
rtl/shp_csr.sv
rtl/jurmala_shp.sv
