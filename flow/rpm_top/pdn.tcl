# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Cell rails in the strips and channels reach M7 through M5 and M6 straps, which stop at the slices. M7 runs
# over the whole die and meets the slices' M6 supply pins, and M8 and M9 straps cover the die.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
# Sign-off takes a slice's current where its M6 supply pins cross the slice's middle, and most of the drop
# was along those pins to the nearest M7 strap of each rail (up to 5.2 um away). The M7 pitch is a sixteenth
# of the slice pitch (166.32 um), so that in every slice column a ground and a supply strap lie 0.51 um either
# side of the middle.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.395 -offset 3.079
# M8 and M9 carry every slice's current from the bumps at 0.4 ohm a square, so they are as dense as the deck
# allows: straps just under its 2 um width limit, with 1.05 um between them against its 1 um. Sign-off takes a
# slice's current where its supply pins cross its middle, so M8 carries it there from the bump columns. The
# drop at the slices was 4.9% with 1.6 um straps every 20 um, and 2.5% every 6.4 um.
add_pdn_stripe -grid top -layer M8 -width 1.95 -spacing 1.05 -pitch 6.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.95 -spacing 1.05 -pitch 6.0 -offset 6.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default arrays of V6 and V8 cuts break the deck's via spacing; these pitches hold it.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Only connections: the M7 straps of the top grid land on the slices' M6 pins.
define_pdn_grid -macro -cells rpm_slice -name slices -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# The platform gives M8 and M9 no resistance, which stops a power grid analysis in the same session
# (PSM-0021). The flow's own pdngen call follows this file.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
