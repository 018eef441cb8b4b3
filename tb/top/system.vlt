`verilator_config
// The testbench times each matcher's start on a trigger from the fall of its pending flag
public_flat_rd -module "matcher" -var "pending_valid"
// keep each matcher a scope of its own under the channel, as the testbench names it
inline -module "channel_backend"
no_inline -module "matcher"
// and checks that the issued count crosses to reg one Gray bit at a time
public_flat_rd -module "system_bench" -var "issued_gray"
