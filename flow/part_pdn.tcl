# ------------------------------------------------------------------------------
# part_pdn.tcl   Partition supply grid with M6 strap pins
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------ supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------ core grid
# Rails on M1 and M2, upright M5 straps and level M6 straps. The M6 straps are
# the partition's supply pins, which the top's M7 straps cross; the top gives
# that M6 to M7 connection its own cut pitch. Below M6 the platform's via
# arrays pass the deck, so no cut pitch is set here.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------ macro grids
# The SRAM and register-file supply pins are M4 rails across the whole macro.
# The core grid's M5 and M6 straps run on over the macros, and these grids add
# the vias from M4 to M5 at every crossing.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 \
    -orient {R0 MY} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid banks -layers {M4 M5}

define_pdn_grid -name fifo -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -orient {R0 MY} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid fifo -layers {M4 M5}
