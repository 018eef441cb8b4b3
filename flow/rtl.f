rtl/common/bergamot_pkg.sv
rtl/common/secded.sv
rtl/common/block_ram.sv
rtl/front/tdc_front_pkg.sv
rtl/net/net_pkg.sv
rtl/top/top_pkg.sv
rtl/top/regmap_pkg.sv
rtl/common/sync_bits.sv
rtl/common/reset_sync.sv
rtl/common/crossing_reset.sv
rtl/common/cdc_transaction.sv
rtl/common/cdc_config.sv
rtl/front/tdc_line.sv
rtl/front/tdc_encoder.sv
rtl/front/edge_pairing.sv
rtl/front/coarse_counter.sv
rtl/front/tdc_channel.sv
rtl/evt/trigger_sampler.sv
rtl/evt/trigger_fifo.sv
rtl/evt/coarse_crossing.sv
rtl/evt/trigger_dispatch.sv
rtl/evt/latency_buffer.sv
rtl/evt/matcher.sv
rtl/evt/shared_lookup.sv
rtl/evt/output_buffer.sv
rtl/evt/channel_backend.sv
rtl/evt/backend_array.sv
rtl/calib/pulser.sv
rtl/calib/stream_select.sv
rtl/calib/engine_ram.sv
rtl/calib/density_engine.sv
rtl/event/event_crc.sv
rtl/event/event_builder.sv
rtl/event/ring_pointers.sv
rtl/event/sdram_controller.sv
rtl/event/event_ring.sv
rtl/net/mdio_master.sv
rtl/net/net_cdc_word.sv
rtl/net/net_flop_fifo.sv
rtl/net/net_async_fifo.sv
rtl/net/mac_rx.sv
rtl/net/rgmii_rx.sv
rtl/net/net_receive.sv
rtl/net/link_receive.sv
rtl/net/register_sequence.sv
rtl/net/register_bus_master.sv
rtl/net/register_engine.sv
rtl/net/register_transmit.sv
rtl/net/readout_rate.sv
rtl/net/readout_table.sv
rtl/net/readout_pointers.sv
rtl/net/readout_sender.sv
rtl/net/readout_transmit.sv
rtl/net/net_transmit.sv
rtl/net/mac_tx.sv
rtl/net/rgmii_tx.sv
rtl/net/net_top.sv
rtl/top/clocks.sv
rtl/top/trigger_settle.sv
rtl/top/reset_control.sv
rtl/top/registers.sv
rtl/top/bergamot_top.sv
