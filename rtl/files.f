rtl/talc_sync.sv
rtl/talc_reset_sync.sv
rtl/talc_core_reset.sv
rtl/talc_clock_gate.sv
rtl/talc_sram_256x128.sv
rtl/talc_sram_256x64.sv
rtl/talc_lane_class.sv
rtl/talc_lane_parse.sv
rtl/talc_lane_event_fifo.sv
rtl/talc_lane.sv
rtl/talc_distributor.sv
rtl/talc_flow_store.sv
rtl/talc_pairing_arbiter.sv
rtl/talc_pairing.sv
rtl/talc_histogram_bin.sv
rtl/talc_histogram_bank.sv
rtl/talc_histogram.sv
rtl/talc_export.sv
rtl/talc_ahb_fabric.sv
rtl/talc_ahb_core.sv
rtl/talc_ahb.sv
rtl/talc_hpe.sv
