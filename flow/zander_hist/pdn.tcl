# zander_hist power grid

source flow/zander_hist/libraries.tcl
set_thread_count 4

read_db $top_build/stages/2_floorplan.odb

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# Bump sites sit on a 40 um square grid from (7.5, 30), VDD and VSS in a checkerboard, so every
# bump column carries both rails. M9 pairs run every 40/6 um, and under each bump column the VDD
# strap lies 1.5 um west and the VSS strap 1.5 um east of the site, both inside the 16 um pad.
# M8 pairs every 6 um carry the current across to the other M9 straps and down to the M7 pairs.
# M8 and M9 hold no signals, so both are as wide as the kit allows (2 um), and long edges
# keep the 1 um wide-metal spacing. Stripe offsets count to the centre line of the first strap,
# VDD first.
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set core_x [expr {[$core_box xMin] / 1000.0}]
set core_y [expr {[$core_box yMin] / 1000.0}]

# The drop analysis joins each of a channel's M6 pins to the grid at the pin's centre only, so
# a channel draws all of its current on its vertical centre line. One M7 pair sits astride
# that line, VDD on the west, to keep the M6 run from the pin centre to its M7 strap short.
# The pairs repeat every 10.8 um. At 5.4 um they took half of M7's tracks over the channels,
# which the top's signals and clock tree need (run 13).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hist_channel"} {
    set channel_box [$inst getBBox]
    set channel_mid [expr {([$channel_box xMin] + [$channel_box xMax]) / 2000.0}]
    break
  }
}
set m7_offset [expr {fmod($channel_mid - 0.32 - $core_x, 10.8)}]

# A channel's drop moves by about 1 mV with the phase of the M8 pairs against its M6 pins. The
# M8 offset puts a VDD strap centre 1.14 um above the middle VDD pin of channel 7, which gave
# 0.8 mV less than a strap centre at 5.0 um.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset $m7_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset [expr {5.457 - $core_y}] -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.667 -offset [expr {7.5 - 1.5 - $core_x}] -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Wider cut pitches than pdngen's defaults, which break the kit's via spacing above M6.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Channel grid
# The core grid's straps stop at this halo round each channel. At the placement halo of 1.08 um
# they stopped exactly at the rail of the first row beside a channel, which got no via down from
# M5 and drew its current along M1 and M2 from the columns: the top's worst drop of run 13
# (12.9 mV at a north band clock buffer on the row above channel 0). At 0.54 um those rails get
# their vias (a grid stage probe of run 17: 32.3 mV down to 8.1 mV, default activity).
define_pdn_grid -name channel -macro -cells hist_channel -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid channel -layers {M6 M7} -cut_pitch 0.078

pdngen
global_connect

# Supply checks
# The platform gives M8 and M9 no resistance, which stops the grid analysis (PSM-0021), so they
# take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

write_db $top_build/stages/3_pdn.odb
