rtl/tile/fcu_link_count.sv
rtl/tile/fcu_tx_link.sv
rtl/tile/fcu_cell_inject.sv
rtl/tile/fcu_mask_table.sv
rtl/tile/fcu_lookup.sv
rtl/tile/fcu_rx_link.sv
rtl/tile/fcu_cell_receive.sv
rtl/tile/fcu_depth_compare.sv
rtl/tile/fcu_status_builder.sv
rtl/tile/fcu_tile.sv
