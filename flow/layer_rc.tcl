# GLOBAL ROUTE

# Values for estimate_parasitics -global_routing, in kohm and fF per micron.
# Each layer's pair is a least-squares fit of sign-off's SS extraction of
# pass-2 (37,838 signal nets) to the length that the global routes of
# pass-2 put on that layer, with a term for the vias that came out at
# 16.4 ohm a cut. The fit absorbs the detours and pin access of detailed
# routing, so M2 comes out low. The comment gives the value per micron of
# detailed route from the same extraction.
set_layer_rc -layer M1 -resistance 70.4e-3 -capacitance 1e-10 ;# platform value, no routing on M1
set_layer_rc -layer M2 -resistance 31.1e-3 -capacitance 0.137 ;# routed: 30.8 ohm, 0.169 fF
set_layer_rc -layer M3 -resistance 35.9e-3 -capacitance 0.176 ;# routed: 31.7 ohm, 0.174 fF
set_layer_rc -layer M4 -resistance 20.0e-3 -capacitance 0.188 ;# routed: 18.4 ohm, 0.191 fF
set_layer_rc -layer M5 -resistance 18.1e-3 -capacitance 0.179 ;# routed: 19.0 ohm, 0.180 fF
set_layer_rc -layer M6 -resistance 10.2e-3 -capacitance 0.138 ;# routed: 12.0 ohm, 0.140 fF
set_layer_rc -layer M7 -resistance 11.8e-3 -capacitance 0.185 ;# routed: 12.5 ohm, 0.186 fF

# Per cut, the kit's values that sign-off sets before it extracts. The
# technology LEF gives no cut resistance, so these lines also write the
# values into the database's technology, where OpenRCX reads them.
set_layer_rc -via V1 -resistance 17.2e-3
set_layer_rc -via V2 -resistance 17.2e-3
set_layer_rc -via V3 -resistance 17.2e-3
set_layer_rc -via V4 -resistance 11.8e-3
set_layer_rc -via V5 -resistance 11.8e-3
set_layer_rc -via V6 -resistance 8.2e-3
set_layer_rc -via V7 -resistance 8.2e-3
set_layer_rc -via V8 -resistance 6.3e-3

# PLACEMENT

# estimate_parasitics -placement prices each Steiner tree at one value per
# micron. The capacitance is sign-off's total (ground and coupling) over the
# Steiner length of the same nets on pass-2. No single resistance fits both
# short nets, whose via stacks give them 50 to 90 ohm/um, and nets over
# 100 um at about 16, so it was set by timing at the clock tree stage of
# pass-2. The signal value brings the mean error of sign-off's 20 worst
# setup paths to about zero. The clock value brings the mean insertion of
# clk to sign-off's (305 ps at SS, 223 ps at FF). M5's values, which the
# tree stage used, gave 296 and 212 ps, and 52 ohm/um gave 405 ps at SS.
set_wire_rc -signal -resistance 40.0e-3 -capacitance 0.183
set_wire_rc -clock -resistance 24.5e-3 -capacitance 0.167
