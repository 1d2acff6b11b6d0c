// ----------------------------------------------------------------------------
// csr.f  Unit testbench files of the AXI4-Lite registers
// ----------------------------------------------------------------------------

rtl/lu_csr.sv
tests/unit/csr_tb.sv
