`verilator_config
public_flat_rw -module "tmr_copy" -var "state"
public_flat_rw -module "fft_twiddle" -var "job_code"
