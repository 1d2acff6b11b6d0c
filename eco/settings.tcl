# ----------------------------------------------------------------------------
# settings.tcl  Functional ECO settings by stage
# ----------------------------------------------------------------------------

# Paths come from make: the final database of release 1.1, the edit file
# written from the new netlist, and the chains and parasitics of release 1.1.
set eco_start         $::env(ECO_START)
set eco_edits         $::env(ECO_EDITS)
set eco_start_chains  $::env(ECO_START_CHAINS)
set eco_start_spef    $::env(ECO_START_SPEF)

# ----------------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------------

# Base registers whose cones the change rebuilds: the read data and response
# registers of the AXI4-Lite port, whose multiplexer gains two entries
set eco_changed_registers {u_csr.r_data_q* u_csr.r_resp_q*}

# Copied logic cells and their nets take this prefix before the new
# netlist's own names.
set eco_prefix        eco

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Rounds in which each new cell moves to the mean of the pins it joins,
# before legalization with every start cell fixed
set eco_spread_rounds 40

# Legalization may move a new cell this far from its spread position, in um.
set eco_max_displacement 40

# ----------------------------------------------------------------------------
# Clock gates and scan
# ----------------------------------------------------------------------------

# Each new gate drives 16 flip-flops, as the gates of the existing counters
# do, but with no copy beside it. The tree builder took the existing ones to
# ICGx2 with a copy each for eight flip-flops, and a single ICGx1 for 16 gave
# a clock slew of 161 ps at SS on a trial. Gates are kept out of SLVT from
# the tree on.
set eco_gate_master   ICGx4_ASAP7_75t_R

# The new flip-flops join the clk chain whose member lies nearest to them.
set eco_chain_clock   clk

# ----------------------------------------------------------------------------
# Repair and routing
# ----------------------------------------------------------------------------

# Fill placed by the ECO takes this prefix, so that its cells are told from
# the fill of release 1.1 that stays in place.
set eco_fill_prefix   ECO_FILLER_
