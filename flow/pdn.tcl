# ============================================================================
# pdn.tcl    power grid of dundeen_cbc from M1 to M9
# ============================================================================

read_db $::env(FLOW_OUT)/scan/$::env(FLOW_TOP).odb
source flow/load.tcl

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.700

# Power-only meshes. Each 16 um bump pad covers two straps of its own net on M9.
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.400 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.400 -pitch 8.0 -offset 2.0

# Vias. V6 and V8 arrays get a cut pitch, since pdngen's default cut spacing
# breaks the kit's via spacing rules on both layers.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Bank macros
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 rows across their full width, reached from the
# core's M5 straps. Over the banks, M7 runs at twice the core density for the
# macros' current.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}
set halo $::env(MACRO_HALO)
define_pdn_grid -name banks -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid banks -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid banks -layers {M7 M8}

pdngen

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------

# Feed points come from the bump map at sign-off, so the grid has no pins here.
# The kit gives M8 and M9 no resistance, which stops the grid analysis (PSM-0021).
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

check_power_grid -net VDD -dont_require_terminals -error_file $::env(FLOW_OUT)/pdn/VDD.errors
check_power_grid -net VSS -dont_require_terminals -error_file $::env(FLOW_OUT)/pdn/VSS.errors

write_db $::env(FLOW_OUT)/pdn/$::env(FLOW_TOP).odb
