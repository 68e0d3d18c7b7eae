# Power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top mesh and the region's own grid
# M8 and M9 mesh the whole die and carry the supply pins on M9. M7 straps cross the die too and drop onto the
# region's M6 grid and onto the tiles' M6 strap pins. The region's M5 and M6 grid feeds its rows.
# M5 straps stand 2.7 um apart. At 5.4 um the rows that begin beside the SRAM columns met their first strap
# up to 4.7 um in, and the clock buffers at those row ends had the worst drop, 8.6 mV (top run T18).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default V6 array stands 34 nm apart where the rules want 45, and the default V8 array breaks the
# deck's spacing, so both connections get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles
# Each tile carries its M6 straps across its full width as pins, so M7 reaches it in either orientation.
define_pdn_grid -name tiles -macro -cells sic_tile -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs
# Their rails run across them on M4, under the region's M5 straps.
define_pdn_grid -name srams -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid srams -layers {M4 M5}
