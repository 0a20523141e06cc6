`verilator_config
public_flat_rw -module "fft_twiddle" -var "job*"
