// ----------------------------------------------------------------------------
// ingress.f  Unit testbench files of the stream ingress
// ----------------------------------------------------------------------------

rtl/lu_ingress.sv
tests/unit/ingress_tb.sv
