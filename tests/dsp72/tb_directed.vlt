`verilator_config
public_flat_rd -module "dsp72_core" -var "fp_pending"
public_flat_rd -module "dsp72_core" -var "fp_run"
public_flat_rd -module "dsp72_core" -var "sp_run"
public_flat_rd -module "dsp72_core" -var "sp_bin"
public_flat_rd -module "dsp72_core" -var "sp_issue"
public_flat_rd -module "dsp72_core" -var "sw_run"
public_flat_rd -module "dsp72_core" -var "sw_bin"
public_flat_rd -module "dsp72_core" -var "sw_issue"
public_flat_rd -module "dsp72_core" -var "sw_valid"
public_flat_rd -module "dsp72_core" -var "sw_bins"
public_flat_rd -module "dsp72_core" -var "sw_banks"
public_flat_rd -module "dsp72_core" -var "sw_we"
public_flat_rd -module "dsp72_core" -var "sweep_timer"
public_flat_rd -module "dsp72_core" -var "stokes_active"
public_flat_rd -module "dsp72_core" -var "long_swap"
public_flat_rd -module "dsp72_core" -var "record_write"
public_flat_rd -module "dsp72_core" -var "active_bank"
public_flat_rd -module "dsp72_core" -var "e_valid"
public_flat_rd -module "dsp72_core" -var "e_bank"
public_flat_rd -module "dsp72_core" -var "e_first"
public_flat_rd -module "dsp72_core" -var "fq_valid"
public_flat_rd -module "dsp72_core" -var "fq_space"
public_flat_rd -module "dsp72_core" -var "fq_addr"
public_flat_rd -module "dsp72_core" -var "arm_s"
public_flat_rd -module "dsp72_ram" -var "we"
public_flat_rd -module "dsp72_ram" -var "waddr"
public_flat_rd -module "dsp72_ram" -var "raddr"
public_flat_rw -module "dsp72_ram" -var "mem"
