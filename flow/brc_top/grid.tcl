# ==============================================================================
# grid.tcl              Top power grid and mesh
# ==============================================================================

source flow/session.tcl
source flow/brc_top/settings.tcl

read_db $build_dir/2_1_scan_swap.odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Spine grid and mesh
# ------------------------------------------------------------------------------

# Rails and the M5 and M6 straps stop at the lanes, whose abstracts fill M1 to
# M6. M7 runs over everything and lands on the lanes' M6 supply pins, and the
# M8 and M9 mesh is fed from the SoC's bumps.
define_pdn_grid -name core -voltage_domains CORE -pins { M8 M9 }
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
# The first M6 pair stands 2 um in from the south edge: at 0.5 um it left the
# dense south pins no room to turn, and T7's router kept 51 violations there.
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 2.013
add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch $m7_pitch  -offset 2.0
add_pdn_stripe  -grid core -layer M8 -width $mesh_width -spacing [expr { $mesh_pitch / 2 - $mesh_width }] -pitch $mesh_pitch -offset 4.0
add_pdn_stripe  -grid core -layer M9 -width $mesh_width -spacing [expr { $mesh_pitch / 2 - $mesh_width }] -pitch $mesh_pitch -offset 4.0
add_pdn_connect -grid core -layers { M1 M2 }
add_pdn_connect -grid core -layers { M2 M5 }
add_pdn_connect -grid core -layers { M5 M6 }

# The default via arrays between these layers break the deck's cut spacing.
add_pdn_connect -grid core -layers { M6 M7 } -cut_pitch { 0.34 0.08 }
add_pdn_connect -grid core -layers { M7 M8 }
add_pdn_connect -grid core -layers { M8 M9 } -cut_pitch 0.114 -max_rows 8 -max_columns 8

# ------------------------------------------------------------------------------
# Lane and table grids
# ------------------------------------------------------------------------------

# The lanes' supply pins are M6 straps over the whole lane, which the M7
# straps cross. The halo keeps the spine's rails and M5 and M6 straps clear of
# each lane instance by the same distance as its rows: in run T8 the spine's
# VSS M6 straps ended 0.104 um from the east lanes' pins and left 63 routing
# violations and a short there.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid lanes -layers { M6 M7 } -cut_pitch { 0.34 0.08 }

# The table's supply pins are M4 bars, crossed by the spine's M5 straps.
define_pdn_grid -name table -voltage_domains CORE -macro -orient R0 \
  -cells $table_master -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid table -layers { M4 M5 }

pdngen

write_stage 3_grid
