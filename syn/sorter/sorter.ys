read_verilog rtl/common/reset_sync.v rtl/common/sync_bit.v rtl/common/gray_sync.v rtl/common/async_fifo.v rtl/common/async_fifo_block.v
read_verilog rtl/sorter/sorter_lane_input.v rtl/sorter/sorter_ring.v rtl/sorter/sorter_copy.v rtl/sorter/sorter_rmw.v
read_verilog rtl/sorter/sorter_reader.v rtl/sorter/sorter_record.v rtl/sorter/sorter_builder.v rtl/sorter/sorter_drop_input.v
read_verilog rtl/sorter/sorter.v
