add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps over the rows and SRAMs, and the mesh that carries the block pins
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 straps only join M6 to the M8 mesh, since both of those run east to west
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays on V6 and V8 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The 8.36 um wide SRAMs meet only one or two core M5 straps, and their supply current through those few vias
# gave the worst static drop of the block (20 mV at the ingress register files), so they get M5 straps of their own
# at a fifth of the core pitch.
define_pdn_grid -name narrow_sram -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeram7_256x32} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid narrow_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid narrow_sram -layers {M4 M5}
add_pdn_connect -grid narrow_sram -layers {M5 M6}

# SRAM supply pins run east to west on M4 under the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
