# SUPPLY NETS

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

# Pitches come from the current. The grid is sized for 6 uA/um2, twice the
# average of an assumed 50 mW of logic over 26,000 um2 at 0.70 V, and above
# a trace macro's 2.5 mW over its 702 um2. A strap fed at both ends drops
# J x pitch x R x L^2 / 8:
#   M1 and M2 rails (28 ohm/um together) fed by M5 every 5.4 um     0.3 mV
#   M5, 0.12 um (3.9 ohm/um), fed by M6 every 5.4 um                 0.9 mV
#   M6, 0.288 um (1.3 ohm/um), fed by M7 every 10.8 um               0.6 mV
#   M7, 0.544 um (0.74 ohm/um), fed by M8 every 10.8 um              0.7 mV
#   M8, 1.6 um (0.21 ohm/um), fed by M9 every 21.6 um                0.8 mV
# About 4.3 mV in the metal and 2 mV in the via stacks, against 17.5 mV
# (2.5% of 0.70 V) on each rail. The M9 straps are the block's supply pins.
#
# A rail that ends at a macro's halo is fed from one side only, as far out
# as the last M5 strap. At a 10.8 um M5 pitch the clock branch buffers at
# such a rail end dropped 17.9 mV on VSS in the close-4 sign-off. The same
# layout, its grid built again with M5 every 5.4 um, read 1.07% on VSS and
# 1.14% on VDD in sign-off's IR check (2.55% and 2.17% before).
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 4.0

# The cut pitches keep the via arrays between wide straps at the deck's
# spacing on V6 and V8, which pdngen's default arrays do not.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID

# The macros' supply pins are M4 bars across their width every 0.768 um.
# M5 straps over each macro cross every bar and meet the core's M6 straps.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
    -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
