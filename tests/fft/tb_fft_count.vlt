`verilator_config
public_flat_rw -module "fft_delay" -var "wr_count"
public_flat_rw -module "fft_delay" -var "rd_count"
