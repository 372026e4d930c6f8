# Power grid from the cell rails up to the bump straps

# Supply connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Core grid
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.8} -pitch {10.8} -offset {2.0}

# M8 and M9 fill the bump pads with a VDD and a VSS strap in every 6.4 um,
# so that each 16 um pad covers at least two straps of its own net.
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {1.6} -pitch {6.4} \
  -offset {1.0} -extend_to_boundary
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {1.6} -pitch {6.4} \
  -offset {1.0} -extend_to_boundary

add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# Cut pitches keep the stacked vias as far apart as the deck's via spacing
# asks, since the generator's default arrays are denser.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114}

# Denser M5 over the macros, down to their M4 supply pins
# The flow-context macros stand in stacks 1.2 um apart, and a macro grid's
# halo cuts the straps of its neighbour. A 2 um halo above and below left
# the facing M4 pin stripes of each stack without vias, so it is 0.5 um there.
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -default \
  -halo {2.0 0.5 2.0 0.5}
add_pdn_stripe -grid {macros} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {1.0}
add_pdn_connect -grid {macros} -layers {M4 M5}
add_pdn_connect -grid {macros} -layers {M5 M6}
