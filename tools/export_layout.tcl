read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
write_verilog $::env(LAYOUT_VERILOG)
