`verilator_config
public_flat_rd -module "kc_top" -var "core_rst"
public_flat_rd -module "kc_top" -var "core_rst_req"
public_flat_rd -module "kc_top" -var "lrx_rst_req"
public_flat_rd -module "kc_top" -var "ltx_rst_req"
public_flat_rd -module "kc_top" -var "port_rst"
public_flat_rd -module "kc_top" -var "now_lin"
public_flat_rd -module "kc_top" -var "rx_up"
public_flat_rd -module "kc_top" -var "ORBIT_LEN"
public_flat_rd -module "kc_top" -var "COMMA_INTERVAL"
public_flat_rd -module "kc_top" -var "SYNC_OFFSET"
public_flat_rw -module "kc_sorter_ram" -var "mem"
public_flat_rw -module "kc_sorter_bucket_ram" -var "mem"
public_flat_rw -module "kc_tagger_ring" -var "mem"
public_flat_rw -module "kc_tagger_bank" -var "mem"
public_flat_rw -module "kc_tagger" -var "list_mem"
public_flat_rw -module "kc_framer_buffer" -var "mem"
public_flat_rw -module "kc_ecc_log" -var "mem"
