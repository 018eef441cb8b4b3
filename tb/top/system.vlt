`verilator_config
// The testbench times each matcher's start on a trigger from the fall of its pending flag
public_flat_rd -module "matcher" -var "pending_valid"
