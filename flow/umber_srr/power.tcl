# umber_srr power grid

# connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# lay the core grid
# Rails on M1 and M2, straps on M7 (vertical), M8 (horizontal) and M9
# (vertical). M8 and M9 carry nothing but supply, so their straps are as wide
# and as close as the rules allow, which also widens them over every bank
# row. The bumps feed the M9 straps, and at a pitch of 6 um every 16 um pad
# covers at least two straps of its own rail.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_strap_spacing -pitch $top_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_strap_spacing -pitch $top_strap_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}

# Space the cuts of the M2 to M7 stacks, whose default arrays at the top of
# each stack break the deck's V6 spacing.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Space the M8 to M9 cuts wider than the default array, which breaks the
# deck's V8 spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# land on the pipes
# The top's M7 straps land on each pipe's M6 supply pins. The default via
# array between them breaks the V6 spacing rule, hence the cut pitch.
define_pdn_grid -name pipes -voltage_domains CORE -macro -cells $blocks -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid pipes -layers {M6 M7} -cut_pitch 0.078

# join the store banks
# M5 straps cross each bank's horizontal M4 supply pins, and M6 straps carry
# them up to the M7 straps.
define_pdn_grid -name store -voltage_domains CORE -macro -cells fakeram_256x128 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid store -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid store -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_connect -grid store -layers {M4 M5}
add_pdn_connect -grid store -layers {M5 M6}
add_pdn_connect -grid store -layers {M6 M7} -cut_pitch 0.078

pdngen
