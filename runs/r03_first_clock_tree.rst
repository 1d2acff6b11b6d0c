..
   ----------------------------------------------------------------------------
   r03_first_clock_tree.rst  Clock tree trials on the first placement
   ----------------------------------------------------------------------------

=================================
R03 First clock trees, LANES = 4
=================================

Three clock tree runs were made on the R02 placement, each keeping the fix
of the one before.

.. list-table:: Clock tree trials
   :header-rows: 1

   * - Run
     - lite_clk against clk
     - SRAM clock latency (SS)
     - Hold buffers
     - Setup WNS (SS)
     - Hold WNS (FF)
   * - Stock tree
     - 406 ps early
     - 731 ps
     - 12,797
     - +0.10 ps
     - +9.8 ps
   * - lite_clk root balanced
     - 23 ps early
     - 730 ps
     - 13,560
     - not read
     - not read
   * - Bank gates ICGx4, one level up
     - 21 ps early
     - 534 ps
     - 5,618
     - +7.8 ps
     - +10.1 ps

Balancing the lite_clk root removed the 406 ps offset between the two
trees but not the hold buffers. Those came from the SRAM clock, which
arrived about 130 ps after the registers because each ICGx1 bank gate drove
26.7 fF at 173 ps slew against the SRAM's 50 ps hold requirement. Sizing the
bank gates to ICGx4 and hanging them one level higher more than halved the
hold buffers. The worst setup endpoints were then the row-address paths
into the SRAM address pins, the known risk of the plan.
