# Top grid: the partition pattern on M1 to M6 around the blocks, M7 straps over
# everything, and the M8 and M9 mesh under the bumps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cut pitches: the stock V6 and V8 arrays break the spacing rules of the
# deck (V6 at 34 nm), so their cuts are spread.
set v6_pitch {0.078 0.078}
set v8_pitch {0.114 0.114}

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 outside the partitions. A pair every 27 um takes about a tenth of the tracks.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 27.0 -offset 5.0

# M8 and M9 are as resistive as M7 at sign-off (0.4 ohm a square), so the mesh
# is dense. M8 carries no signals and takes a pair every 6 um.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0

# Each rail's bumps stand in columns 50 um apart, the two rails 25 um apart and
# centred on the die. Four straps of the rail run under each column's pads and
# one more on either side, and no strap of the other rail passes under a pad.
set bump_column 14.111
foreach net {VDD VSS} {
  foreach offset {-10 -6 -2 2 6 10} {
    add_pdn_stripe -grid core -layer M9 -nets $net -width 1.8 -pitch 50.0 \
      -offset [expr {$bump_column + $offset}]
  }
  set bump_column [expr {$bump_column + 25.0}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_pitch

# Partitions: M7 straps of their own across every M6 pin, with the outer pairs
# at the block's edges. The drop analysis feeds a block from nodes along its
# pins, the ends among them, and under the die's pattern a pin end could lie
# 19 um of M6 from the nearest strap.
define_pdn_grid -name blocks -voltage_domains CORE -macro -cells $::env(FLOOR_BLOCKS) \
  -grid_over_boundary
add_pdn_stripe -grid blocks -layer M7 -width 0.544 -spacing 0.544 -pitch 26.3 -offset 0.4
add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch $v6_pitch
add_pdn_connect -grid blocks -layers {M7 M8}

# Point store: M4 supply bars under the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(FLOOR_MACROS) \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
