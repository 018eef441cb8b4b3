`verilator_config
// The testbench skips the register port's quiet time and plants table upsets
public_flat_rw -module "register_engine" -var "quiet"
public_flat_rw -module "shared_lookup" -var "table_ram"
