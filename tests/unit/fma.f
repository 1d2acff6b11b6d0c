// ----------------------------------------------------------------------------
// fma.f  Unit testbench files of the FMA
// ----------------------------------------------------------------------------

rtl/lu_fma.sv
tests/unit/fma_tb.sv
