# Cluster power grid

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Follow-pin rails and M5 and M6 straps under the top's own cells, M7 over the whole die to land on the lanes'
# M6 pins, and an M8 and M9 mesh for the bumps. M8 and M9 carry power only.
define_pdn_grid -name cluster -voltage_domains CORE
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# Each bump column has a VDD and a VSS strap on M9 under its pads, and each bump row the same on M8, so every
# bump of the checkerboard sits over straps of its own net
set mesh_width 1.6
set mesh_spacing [expr {$bump_pad / 2 - $mesh_width}]
set mesh_offset [expr {$bump_origin - $bump_pad / 4 - $mesh_width / 2 - $core_margin}]
add_pdn_stripe -grid cluster -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch [expr {$bump_pitch / 2}] \
  -offset $mesh_offset
add_pdn_stripe -grid cluster -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch [expr {$bump_pitch / 2}] \
  -offset $mesh_offset

# Vias between the straps. The default arrays break the kit's V6 and V8 spacing, so their cuts are spread.
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# Lanes: the top's M7 straps land on their M6 supply pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells vpu_lane -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# SRAMs, all upright: M5 straps cross their M4 rails
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}
