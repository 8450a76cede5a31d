rtl/rmd_pkg.sv
rtl/clock_gate.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/revision_bit.sv
rtl/sram_256x128.sv
rtl/sram_64x256.sv
rtl/apb_regs.sv
rtl/config_sync.sv
rtl/tile_ingest.sv
rtl/block_fetch.sv
rtl/reference_builder.sv
rtl/gradient_unit.sv
rtl/lane_scheduler.sv
rtl/prediction_lane.sv
rtl/mode_ranker.sv
rtl/mpm_store.sv
rtl/record_queue.sv
rtl/bus_pipe.sv
rtl/rmd_top.sv
rtl/macros/fakeram_256x128.sv
rtl/macros/fakeram7_64x256.sv
tb/icg_cell.sv
tb/tie_cells.sv
tb/rmd_tb.sv
