// ----------------------------------------------------------------------------
// recip.f  Unit testbench files of the shared reciprocal
// ----------------------------------------------------------------------------

tests/unit/lane_icg_cell.sv
rtl/lu_clock_gate.sv
rtl/lu_recip.sv
tests/unit/recip_tb.sv
