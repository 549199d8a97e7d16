rtl/pkg/snn_pkg.sv
rtl/common/cdc_fifo.sv
rtl/common/gray_time_sync.sv
rtl/common/reg_cdc.sv
rtl/common/reg_slave.sv
rtl/common/reg_stage.sv
rtl/common/reset_pipe.sv
rtl/common/reset_sync.sv
rtl/common/stream_slice.sv
rtl/common/tile_mask.sv
rtl/common/sync_bit.sv
rtl/common/sync_fifo.sv
rtl/common/toggle_sync.sv
rtl/dispatch/dispatch_group.sv
rtl/dispatch/dispatcher.sv
rtl/engine/engine.sv
rtl/engine/kernel_store.sv
rtl/engine/lane.sv
rtl/output/fire_fifo.sv
rtl/output/output_merger.sv
rtl/output/reg_master.sv
rtl/output/usb_bridge.sv
rtl/output/usb_regs.sv
rtl/shell/spill_ring.sv
rtl/shell/channel_path.sv
rtl/shell/clock_gen.sv
rtl/shell/usb_clock_gen.sv
rtl/shell/hr_regs.sv
rtl/shell/hyperram_ctrl.sv
rtl/shell/hyperram_phy.sv
rtl/shell/link_monitor.sv
rtl/shell/link_rx.sv
rtl/shell/link_rx_phy.sv
rtl/shell/reset_ctrl.sv
rtl/shell/status_path.sv
rtl/shell/time_base.sv
rtl/top/op_hub.sv
rtl/top/snn_core.sv
rtl/top/snn_top.sv
