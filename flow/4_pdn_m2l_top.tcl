# Top grid

# Rails and straps of the spine cells, M7 straps over everything, and the M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps as wide and dense as the tile's, because the spine's SRAMs and logic drew
# 2.5% through the narrow ones
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 -pitch $::env(PDN_M5_PITCH) \
  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_STRAP_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch $::env(PDN_M7_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_MESH_WIDTH) -spacing 1.6 -pitch $::env(PDN_MESH_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_MESH_WIDTH) -spacing 1.6 -pitch $::env(PDN_MESH_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
# Stack one cut wide from the rails to the M5 straps, as in the tile
add_pdn_connect -grid core -layers {M2 M5} -max_columns 1
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts above M6, because the default via arrays break the cut spacing rules there
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the tiles' M6 supply pins to the M7 straps above them
define_pdn_grid -name tiles -macro -cells $::env(PDN_TILE_MASTER) -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# Join the SRAMs' M4 supply pins to the M5 straps above them
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeregfile_128x64} -voltage_domains CORE \
  -halo [lrepeat 4 $::env(PDN_SRAM_HALO)]
add_pdn_connect -grid srams -layers {M4 M5}
