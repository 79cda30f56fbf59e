# Tile grid

# Rails and M5 straps over the whole core
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Widen the M5 straps and halve their pitch, because they alone carry the current down into
# the band, where the tile has no M6
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 -pitch $::env(PDN_M5_PITCH) \
  -offset 0.300

# Run the M6 straps, which are the supply pins, only above the band
set core [$block getCoreArea]
set band_top 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $::env(PDN_BAND_LAYER)} {
    set band_top [expr {max($band_top, [$box yMax])}]
  }
}
if {$band_top == 0} {
  error "pdn: no $::env(PDN_BAND_LAYER) band in the floorplan"
}
set pitch $::env(PDN_STRAP_PITCH)
set offset [expr {($band_top - [$core yMin]) / double($dbu) + $::env(PDN_BAND_CLEARANCE)}]
set straps [expr {int((([$core yMax] - $band_top) / double($dbu) - $::env(PDN_BAND_CLEARANCE) - 0.7) / $pitch)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset $offset -number_of_straps $straps
puts [format "pdn: %d M6 strap pairs from %.3f um above the core edge" $straps $offset]

add_pdn_connect -grid core -layers {M1 M2}
# Stack one cut wide from the rails to the M5 straps, because a stack as wide as the strap
# blocks M3 tracks under every strap
add_pdn_connect -grid core -layers {M2 M5} -max_columns 1
add_pdn_connect -grid core -layers {M5 M6}
