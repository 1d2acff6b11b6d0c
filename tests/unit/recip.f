// ----------------------------------------------------------------------------
// recip.f  Unit testbench files of the shared reciprocal
// ----------------------------------------------------------------------------

rtl/lu_recip.sv
tests/unit/recip_tb.sv
