rtl/common/bergamot_pkg.sv
rtl/top/top_pkg.sv
rtl/top/regmap_pkg.sv
rtl/common/sync_bits.sv
rtl/common/reset_sync.sv
rtl/common/crossing_reset.sv
rtl/common/cdc_transaction.sv
rtl/common/cdc_config.sv
rtl/net/mdio_master.sv
rtl/top/clocks.sv
rtl/top/reset_control.sv
rtl/top/registers.sv
rtl/top/bergamot_top.sv
