// ----------------------------------------------------------------------------
// ingress.f  Unit testbench files of the stream ingress
// ----------------------------------------------------------------------------

tests/unit/lane_icg_cell.sv
rtl/lu_clock_gate.sv
rtl/lu_ingress.sv
tests/unit/ingress_tb.sv
