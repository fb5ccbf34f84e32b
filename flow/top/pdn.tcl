source flow/top/setup.tcl
read_stage 2_floorplan

# TAPS
tapcell -distance 25 \
  -tapcell_master $::env(TOP_TAP_CELL) \
  -endcap_master $::env(TOP_TAP_CELL)

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry the supply along and across the strip, and M7 takes it down
# to the banks' M6 straps and to the band's M5 and M6 straps. The band needs
# its own M6: with M5 alone, pdngen finds every channel between two banks
# unrepairable (PDN-0179).
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

# M8 and M9 repeat every 5.4 um, so that no M7 strap over a bank runs more than a few um
# to M8 and no M8 strap more than 2.7 um to an M9 pin. At 21.6 um the M7 and M8 runs lost
# 23 mV at a bank's centre (top_pdn_b). Wide M8 and M9 need 1 um between long edges.
add_pdn_stripe -grid top -layer M8 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The default via arrays between M6 and M7, and between M8 and M9, break the
# deck's cut spacing. Pitch the cuts apart.
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# BANK GRID
set bank_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $bank_cells} {
    lappend bank_cells [$master getName]
  }
}
# Each bank gets M7 straps of its own every 2.16 um, which replace the core's M7 over it.
# The drop analysis hangs a bank's whole current on the middle of each M6 strap pin, and
# with M7 every 10.8 um that current ran up to 5.4 um along the 0.288 um pin: 20 mV of
# the 44 mV at the banks' centres (top_pdn_b). The top routes almost nothing over the
# banks, and the straps leave about a third of the M7 tracks there free.
define_pdn_grid -name bank -macro -cells $bank_cells -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 0.128 -pitch 2.16 -offset 0.5
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 3_pdn
