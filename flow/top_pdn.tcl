# ------------------------------------------------------------------------------
# top_pdn.tcl   Top power grid over the partitions and knot SRAMs
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------ supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis (PSM-0021). The values are those of the extraction rules, and they
# stay in the database for every later step.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ------------------------------------------------------------------ core grid
# Rails and M5/M6 straps feed the cells of the channels and the centre. M7
# straps cross the whole row, partitions included, and M8 straps are the
# block's supply pins. The M5 straps of each net repeat every 2.7 um, half
# the partition's pitch, because the top's own drop analysis read 3.2 % of
# the supply over the spline unit's multipliers at 10.8 um and 1.53 % at
# 5.4 um, against its share of 1.5 %; the same placement read 0.92 % at
# 2.7 um. The M6 and M7 straps keep the 5.4 um pitch. Sign-off's
# drop analysis draws each partition's 72 mA at the partition's centre line,
# from where it runs along the partition's M6 pin straps to the nearest M7
# strap, and at 10.8 um up to 8 um of M6 lay in that path (1.9 % of drop on
# VSS at u_part1 in run ts3).
define_pdn_grid -name top -voltage_domains CORE -pins M8

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.0

# The grid generator spaces V6 cuts by the LEF's 34 nm, and the DRC deck wants
# 45 nm (V6.S.1-2-3), so every M6 to M7 connect, the partition grid's too,
# keeps a 78 nm cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}

# ------------------------------------------------------------------ partitions
# The partitions bring their supply on M6 straps. The M7 straps of the core
# grid cross them and drop onto those pins.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells rip_part
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------ knot SRAMs
# SRAM supply pins run along the macro on M4, under the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}
