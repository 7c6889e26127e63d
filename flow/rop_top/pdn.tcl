# Top power grid: cell rails to M6 as in the lanes, M7 straps, M8 and M9 mesh

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell area: rails, then M5 and M6 straps as the lanes have them
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Over the whole die: M7 straps north-south, M8 and M9 mesh
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0 -extend_to_boundary

# Vias; the deck wants V6 and V7 cuts 45 nm apart and V8 cuts 57 nm apart,
# wider than pdngen's default arrays
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes: their M6 supply pins meet the M7 straps
define_pdn_grid -name lanes -macro -cells rop_lane -voltage_domains CORE \
  -halo {0.864 0.27 0.864 0.27}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
