# Top grid: M1/M2 rails in the spine, M7 to M9 mesh, lanes joined from their M6 pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and mesh
# The cut pitches keep the V6 and V8 arrays at the spacing the rule deck wants.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
# The spine's stacks from the rails to M7 keep their V6 cuts 78 nm apart: with the
# default pitch, run top-k's rule deck found 59,626 V6 spacing errors (45 nm) in them.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells scl_lane -halo {1.5 1.5 1.5 1.5}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
