// ----------------------------------------------------------------------------
// lane.f  Unit testbench files of one lane
// ----------------------------------------------------------------------------

tb/fakeram_256x128.v
tests/unit/lane_icg_cell.sv
rtl/lu_fma.sv
rtl/lu_pivot.sv
rtl/lu_row_table.sv
rtl/lu_sram.sv
rtl/lu_clock_gate.sv
rtl/lu_bank.sv
rtl/lu_lane_tap.sv
rtl/lu_lane_drain.sv
rtl/lu_lane_factor.sv
rtl/lu_lane.sv
tests/unit/lane_tb.sv
