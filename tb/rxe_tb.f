rtl/common/rxe_pkg.sv
rtl/common/rxe_clock_gate.sv
rtl/common/rxe_sram_256x64.sv
rtl/common/rxe_sram_256x128.sv
rtl/common/rxe_sram_64x256.sv
rtl/common/rxe_sync.sv
rtl/parser/rxe_parser.sv
rtl/parser/rxe_parser_banks.sv
rtl/parser/rxe_parser_config.sv
rtl/parser/rxe_parser_crc_advance.sv
rtl/parser/rxe_parser_crc_columns.sv
rtl/parser/rxe_parser_crc_group.sv
rtl/parser/rxe_parser_frame.sv
rtl/parser/rxe_parser_header_plan.sv
rtl/parser/rxe_parser_input.sv
rtl/parser/rxe_parser_output.sv
rtl/parser/rxe_parser_port.sv
rtl/parser/rxe_parser_row_pack.sv
rtl/parser/rxe_parser_row_unpack.sv
rtl/slice/rxe_slice.sv
rtl/slice/rxe_slice_axi.sv
rtl/slice/rxe_slice_block.sv
rtl/slice/rxe_slice_command.sv
rtl/slice/rxe_slice_context.sv
rtl/slice/rxe_slice_crc16.sv
rtl/slice/rxe_slice_crc_matrix.sv
rtl/slice/rxe_slice_dest.sv
rtl/slice/rxe_slice_guard.sv
rtl/slice/rxe_slice_input.sv
rtl/slice/rxe_slice_insert.sv
rtl/slice/rxe_slice_status.sv
rtl/top/rxe_command_dist.sv
rtl/top/rxe_config.sv
rtl/top/rxe_gearbox.sv
rtl/top/rxe_pd_stage.sv
rtl/top/rxe_pin_skid.sv
rtl/top/rxe_reset_sync.sv
rtl/top/rxe_sensor_if.sv
rtl/top/rxe_status_merge.sv
rtl/top/rxe_top.sv
views/sram/fakeram_256x64.sv
views/sram/fakeram_256x128.sv
views/sram/fakeram7_64x256.sv
tb/ICGx1_ASAP7_75t_R.sv
tb/rxe_sensor_stimulus_pkg.sv
views/sensor/rxe_sensor_model.sv
tb/rxe_model_pkg.sv
tb/rxe_rx_driver.sv
tb/rxe_command_driver.sv
tb/rxe_status_monitor.sv
tb/rxe_axi_slave.sv
tb/rxe_tb.sv
