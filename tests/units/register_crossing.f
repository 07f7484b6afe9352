rtl/common/sync_cell.v
rtl/common/reset_sync.v
rtl/top/register_port.v
rtl/top/register_file.v
tests/units/register_crossing_tb.sv
