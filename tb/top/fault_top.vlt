`verilator_config
// ring port and evt clock of the top, and the crossing flags that time a configuration transfer
public_flat_rd -module "bergamot_top" -var "clk_evt"
public_flat_rd -module "bergamot_top" -var "ring_write_valid"
public_flat_rd -module "bergamot_top" -var "ring_write_ready"
public_flat_rd -module "bergamot_top" -var "ring_write_word"
public_flat_rd -module "cdc_config" -var "send"
public_flat_rd -module "cdc_config" -var "written"
