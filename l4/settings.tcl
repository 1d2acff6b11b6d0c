# ----------------------------------------------------------------------------
# settings.tcl  Layout settings of the four-lane derivative duiker_lu_l4
# ----------------------------------------------------------------------------

# Read after flow/settings.tcl, whose settings these override. Everything
# not set here is the block's.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Four lane slices with their eight SRAMs in the south row. The plan's core
# is the estimate of the architecture, Section 13.
set lanes             4
set plan_core         {318.0 159.0}

# Outline derived from the derivative's first synthesized netlist at the
# starting utilization: 15,525 um2 of cells at scan size and 11,236 um2 of
# SRAMs give a core of 589 rows by 1,473 lane steps, and a die of
# 322.488 x 163.350 um (52,678 um2).
set core_width        318.168
set core_height       159.030
