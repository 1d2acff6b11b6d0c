// ----------------------------------------------------------------------------
// csr.f  Unit testbench files of the AXI4-Lite registers
// ----------------------------------------------------------------------------

tests/unit/lane_icg_cell.sv
rtl/lu_clock_gate.sv
rtl/lu_csr.sv
tests/unit/csr_tb.sv
