// ----------------------------------------------------------------------------
// egress.f  Unit testbench files of the in-order egress
// ----------------------------------------------------------------------------

rtl/lu_egress.sv
tests/unit/egress_tb.sv
