..
   ----------------------------------------------------------------------------
   r02_first_placement.rst  First floorplan and placement of the full design
   ----------------------------------------------------------------------------

===================================
R02 First placement, LANES = 4
===================================

The outline was derived from the R01 netlist with scan flip-flops at 53%
utilization and a 2:1 aspect, which gave a core of 343.0 by 171.45 um
(die 347.3 by 175.8 um). Utilization after detailed placement was 54.5%.

Two faults were found and fixed in the flow before the run completed.
The setup check captured STA-1122 warnings from a newer fast-corner library
and counted them as unconstrained endpoints. The flow now reads the library
release that the kit's corner lists use, and counts only the check's own
lines. After global placement, the supply check found 106,740 pieces cut
off and 173 cells inside the SRAM halos. Legalizing at the end of scan
stitching brought both to zero.

At detailed placement, with scan flip-flops, clock gates, 5% derates, 10%
on the SRAMs and 33 ps uncertainty, setup slack was +54 ps with no failing
endpoint. The tightest endpoints were in the reciprocal's second recurrence
stage. The Vt mix was 90.8% RVT, 6.5% LVT and 2.7% SLVT.
