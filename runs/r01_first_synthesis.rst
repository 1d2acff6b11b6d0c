..
   ----------------------------------------------------------------------------
   r01_first_synthesis.rst  First full synthesis and the choice of LANES
   ----------------------------------------------------------------------------

=====================================
R01 First full synthesis, LANES = 4
=====================================

The whole RTL was synthesized at the slow corner with LVT, RVT and SLVT
cells, registers kept, from the first commit that held every unit. It gave
121,879 cells and 28,358 registers, against the plan's estimate of 52,000
cells and 13,400 registers. Cell area was 28,918 um2 including the eight
SRAMs (11,236 um2).

The registers by group, summed over the four lanes, were read from the
synthesis register report.

.. list-table:: Largest register groups at LANES = 4
   :header-rows: 1

   * - Group
     - Registers
   * - Pivot-row buffers (two of 32 elements a lane)
     - 8,192
   * - Row tables
     - 2,560
   * - Drain FIFOs
     - 2,208
   * - Egress taps
     - 1,104
   * - Row word buffers
     - 1,024
   * - FMA operand FIFOs
     - 1,024
   * - Per-slot sequence numbers
     - 1,024

Because the target has no enable flip-flop, every register with a load
enable costs a multiplexer as well (21,700 AO32x1 cells), so the register
count sets most of the size. The plan's 4,100 flip-flops for pivot-row
buffers assumed one 32-element buffer a lane. The micro-architecture had
added a second for ping-pong loading of the next slot's pivot row.

Per lane the design takes about 27,500 cells, and the shared units about
12,000. LANES = 3 therefore comes nearest 52,000 (about 94,000 cells),
LANES = 4 gives 121,900 and LANES = 5 about 149,000. The plan's rule sets
LANES to 3, and the floorplan holds at that value (six SRAMs of 16.72 um in
a core about 300 um wide leave lane columns of about 66 um). The design is
still about 1.8 times the estimate at LANES = 3. That figure is reported as
it stands, since nothing is padded or cut to reach a size.
