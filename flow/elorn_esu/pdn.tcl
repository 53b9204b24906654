# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# DIE GRID
# Bumps stand on a 50 um grid with VDD and VSS alternating in both directions. M8 and M9 straps of
# each net repeat every 10 um, so a 16 um bump pad covers at least one strap of its own net wherever
# it lands, and M7 picks up the banks' M6 pins and the top's own cell grid. The M9 straps sit 2.5 and
# 7.5 um either side of the bump centres, so that each pad covers two straps of either net: at 2.5 um
# of offset a VDD strap ran through the centre and VDD pads covered one strap, VSS pads two, and VDD
# dropped 2.09% against VSS's 1.58% (run A6).
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 5.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen puts V6 cuts 34 nm apart where the kit's rules want 45, and V8 cuts too close for the GDS
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# BANKS
# Each bank brings its supply on M6 straps; the die grid's M7 crosses them and this grid adds the vias
define_pdn_grid -name bank -voltage_domains CORE -macro -cells esu_bank -orient {R0 R180} \
    -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.34 0.08}
