# =============================================================================
# power_grid.tcl : M1/M2 rails, M8/M9 mesh and SRAM grids
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# The rails reach the M9 straps by via stacks from M2, so no strap uses M3 to M7 here and
# those layers stay free for signals. Each stack passes M8, where a strap above a rail
# would block it, so the M8 straps are narrow and run midway between two rails.
set block      [ord::get_db_block]
set dbu        [expr {double([$block getDbUnitsPerMicron])}]
set first_row  [lindex [$block getRows] 0]
set row_height [expr {[[$first_row getSite] getHeight] / $dbu}]
set m8_width   $::env(PDN_M8_WIDTH)
set m8_pitch   [expr {2 * $::env(PDN_M8_ROWS) * $row_height}]
set m8_offset  [expr {$row_height / 2}]
set m8_spacing [expr {$::env(PDN_M8_ROWS) * $row_height - $m8_width}]

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
    -spacing $m8_spacing
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -pitch $::env(PDN_M9_PITCH) \
    -offset $::env(PDN_M9_OFFSET)

add_pdn_connect -grid core -layers {M1 M2}

# Two cuts a stack keep its landing pads on M3 to M8 to one or two tracks. At the default
# pitch of 66 nm the two V6 cuts stand 34 nm apart, and the deck wants 45.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.08

# Default V8 arrays break the GDS check of the upper vias, so the cuts are spread.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# SRAM grids
# -----------------------------------------------------------------------------
# The macros' supply pins run east-west on M4. Straps on M5 to M7 over each macro carry
# them up to the M8 mesh.
define_pdn_grid -name macros -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE \
    -halo $::env(MACRO_HALO)
add_pdn_stripe -grid macros -layer M5 -width 0.12  -pitch $::env(PDN_MACRO_PITCH) -offset 0.5
add_pdn_stripe -grid macros -layer M6 -width 0.288 -pitch $::env(PDN_MACRO_PITCH) -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width 0.544 -pitch [expr {2 * $::env(PDN_MACRO_PITCH)}] -offset 1.0

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Default V6 arrays stand too close for the spacing rule, so the cuts are spread.
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen
