# Taps and power grid

source [file dirname [info script]]/stage.tcl
read_stage 2_2_scan.odb

# Insert taps and end caps
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO) \
  -halo_width_y $::env(MACRO_ROWS_HALO)

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the core grid: rails, local straps, then the mesh under the bumps
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $::env(M7_STRAP_PITCH) -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $::env(MESH_PITCH) -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $::env(MESH_PITCH) -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts above M6 to the deck's rules, which are wider than the LEF's
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Cross every macro with M5 to reach its M4 supply pins
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_128x64} \
  -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check the grid itself, since no cell is placed yet. M8 and M9 have no
# resistance in the platform, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

report_stage 2_3_power_grid
write_stage 2_floorplan
