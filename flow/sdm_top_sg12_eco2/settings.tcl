# -----------------------------------------------------------------------------
# settings.tcl : sdm_top_sg12 ECO 2 settings
# -----------------------------------------------------------------------------
# Release 1.2's top settings hold (design name, fill, tie and spare
# masters), since the ECO takes its routed layout as it is.
source flow/sdm_top_sg12/settings.tcl

# Start: release 1.2's final DEF, the released masks
set start_def            build/sdm_top_sg12/final/sdm_top.def
set start_db             build/sdm_top_sg12/final/sdm_top.odb

# The patch, in spare gates and pin moves
set patch_file           flow/sdm_top_sg12_eco2/patch.txt

# Layers of the ECO's wires: M1 to M4 and V1 to V3 (architecture plan,
# section 10). Pin access stays on M1; the router's tracks start on M2.
set eco_bottom_layer     M2
set eco_top_layer        M4
set eco_pin_layer        M1

# Nets over this length want a strong spare driver (INVx2, BUFx2 or OA22x2)
set eco_long_net_um      100.0
set eco_strong_drivers   {INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L OA22x2_ASAP7_75t_L}

# Router
set eco_route_seed       0
set eco_route_calls      3        ;# detailed_route calls at most, each from the last one's wires
