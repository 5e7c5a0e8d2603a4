# -----------------------------------------------------------------------------
# pdn.tcl  Rails, straps and the M7 to M9 mesh of mvs_top
# -----------------------------------------------------------------------------

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
# M7 to M9 at a 5.4 um pitch. The lanes' current crossed M9, M8 and M7 in
# about equal shares of the drop (top run 14). With M8 and M9 at this pitch
# VSS still dropped 2.05% (top run 16), so M7 follows, which also doubles the
# V6 feeds into each lane's M6 pins. M8 and M9 take the widest strap that
# keeps the 1.0 um spacing of wide metal at this pitch.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.40  -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.700 -spacing 1.000 -pitch 5.40  -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.700 -spacing 1.000 -pitch 5.40  -offset 2.000

# The default V6 and V8 arrays break the deck's cut spacing, so both get an
# explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# Supply pins of every fakeram are M4 stripes across the whole macro. The
# halo stays inside the 2 um row keep-out, so that no rail ends in it without
# vias.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {fakeram7_256x256 fakeram_256x128 fakeram7_256x34} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Lane grid
# A lane's supply pins are its M6 straps, reached from the M7 mesh above.
define_pdn_grid -name lane -macro -voltage_domains CORE -cells mvs_lane -halo {0 0 0 0}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.078 0.078}
