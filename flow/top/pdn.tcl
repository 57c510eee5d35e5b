# Top power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and lower straps of the spine and edge strips
# M5 runs at half the slice pitch so that each edge strip, 3.2 um of rows,
# holds at least one pair.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Upper straps over the whole die
# M7 takes the top's signals outside the slices. M8 and M9 carry the bump
# current, with two straps of each rail under every 16 um bump pad.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.2 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

# Connect the layers
# The default via arrays break the V6 and V8 spacing rules, so those
# connections get an explicit cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Dense M7 over the slices
# Each slice draws about 110 mA a rail through its M6 pins, and sign-off
# takes that current at the middle of each pin. The straps over a slice
# therefore run at a quarter of the top's pitch, and a pair is centred on
# the slice's middle. The grid replaces the top's M7 straps over the slice.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells fsr_slice \
  -halo {1.08 1.08 1.08 1.08}
set slice_width [expr {[[[ord::get_db] findMaster fsr_slice] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set strap_offset [expr {fmod($slice_width / 2 - (0.544 + 0.2) / 2, 2.7)}]
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.2 -pitch 2.7 -offset $strap_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
