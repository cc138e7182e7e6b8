# ==============================================================================
# grid.tcl              Lane power grid
# ==============================================================================

source flow/session.tcl

read_db $build_dir/2_1_scan_swap.odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------

# Rails on M1 and M2 follow the rows. The M6 straps are the lane's supply pins,
# so the top can drop onto them anywhere over the lane.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers { M1 M2 }
add_pdn_connect -grid core -layers { M2 M5 }
add_pdn_connect -grid core -layers { M5 M6 }

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across each macro; the M5 straps of the
# core grid cross them and take a via at every crossing. The halo is given as
# left, bottom, right and top. pdngen leaves out the core grid's via stacks
# that fall on the halo's edge, and a lower edge 1.08 um below a macro falls
# on a VSS rail (run L6: VSS drop 2.61%), so the lower halo is 0.945 um, which
# ends between two rails.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient R0 \
  -cells { fakeram_256x64 fakeram7_64x256 } -halo { 1.08 0.945 1.08 1.08 }
add_pdn_connect -grid sram -layers { M4 M5 }

pdngen

write_stage 3_grid
