# rrc_top power grid

# Connect supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Cell rails and M5 straps in the strips and channels
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.3}

# M6 and M7 straps over everything. A pair of M6 straps blocks 12 of the
# 169 M6 tracks in its 10.8 um pitch, which keeps the top's buses over the
# partitions within the track budget.
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.096} -pitch {21.6} -offset {4.0}

# M8 and M9 mesh under the bumps
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {2.4} -pitch {8.0} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {2.4} -pitch {8.0} -offset {2.0}

# Join the layers. The cut pitches keep pdngen's via arrays on V6 and V8
# within the deck's cut spacing, which its defaults break.
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the partitions' M5 supply pins to the M6 straps. The halo above and
# below a partition is half the rows' 1.0 um, because pdngen stops the M5
# straps 0.096 um short of the halo. With 1.0 um they ended inside the
# outermost rows of the row channel, so its edge rails (VSS, y 110.70 and
# 120.42 um) had vias only in the west strip and the channels beside the
# bank columns.
define_pdn_grid -name {partitions} -voltage_domains {CORE} -macro -cells {rrc_bank rrc_directory} \
  -halo {1.0 0.5 1.0 0.5}
add_pdn_connect -grid {partitions} -layers {M5 M6}
