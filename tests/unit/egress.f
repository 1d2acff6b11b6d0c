// ----------------------------------------------------------------------------
// egress.f  Unit testbench files of the in-order egress
// ----------------------------------------------------------------------------

tests/unit/lane_icg_cell.sv
rtl/lu_clock_gate.sv
rtl/lu_egress.sv
tests/unit/egress_tb.sv
