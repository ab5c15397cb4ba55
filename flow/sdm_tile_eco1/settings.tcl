# -----------------------------------------------------------------------------
# settings.tcl : sdm_tile ECO 1 settings
# -----------------------------------------------------------------------------
# The base tile's settings hold, since the ECO works on its routed layout.
source flow/sdm_tile/settings.tcl

# Start
set start_database     build/sdm_tile/finish.odb

# Patch
# Each LLR's T7 register word gets the symmetric bound: bit 0 is forced to 1
# on the code 100000 (-32), which gives 100001 (-31). Bit 0 becomes
#   d0 | (d5 & ~d1 & ~d2 & ~d3 & ~d4)
# as NOR3 (d1 d2 d3), INV (d4) and AO31 (d5 & low & ~d4 | d0). The kit's
# four-input NOR and the one-cell forms exist only in the reduced-drive
# xp cells, which the flow bars, so each LLR takes three cells.
set eco_llr_count      7
set eco_llr_bits       6
set eco_register       {u_round.llr_value[%d][%d]$_DFF_P_}
set eco_name           {u_round.eco1_llr%d_%s}
set eco_nor_master     NOR3x1_ASAP7_75t_L
set eco_inv_master     INVx1_ASAP7_75t_L
set eco_or_master      AO31x2_ASAP7_75t_L

# Planned figures, checked at the end of the stage
set eco_planned_cells  21
set eco_planned_nets   63

# New cells may lie this far from the register that they feed, in um
set eco_cell_radius    5.0

# Fill put back into the gaps the new cells leave
set eco_fill_prefix    ECO1_FILL_
