source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

open_stage $::env(IN_DB)

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tile_halo -halo_width_y $tile_halo -row_min_width $column_min_row_width

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps serve the rows of the spine, the channels and the
# east strip. M7 straps run over the whole column and join the tiles' M6
# pins, M8 and M9 carry the supply down to them, and the M9 straps are the
# column's supply pins.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.760 -offset 0.288
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.760 -offset 0.576
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.760 -offset 2.016
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 11.520 -offset 2.880
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 11.520 -offset 2.880
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays put cuts 34 nm apart, under the 45 nm that the
# rules ask.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Wide straps and full via arrays above M7, because each tile draws its
# whole current through them: with 0.64 um straps the vias between M8 and M9
# took most of a 1.46% drop at every tile. Straps over 1 um wide need 1 um
# between them on M8 and M9, and the M8 to M9 arrays keep a cut pitch of
# 0.114 um, which the GDS's via rules ask.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILE GRID
define_pdn_grid -name tiles -macro -cells tile -halo $tile_halo
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

save_stage 2_pdn
