# Top power grid
# Rails and M5/M6 straps for the top's own cells, an M7 mesh over the whole
# die that lands on the partitions' M6 supply pins, and M8 and M9 for power
# alone, with the top's supply pins on M9.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and the upper mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 pairs every 5.4 um, so that no point of a partition's M6 pins lies more
# than 2.7 um from a strap of its rail. The offset puts a pair astride the
# lanes' centre line (x = 195.48), where the drop analysis feeds each
# partition's current into its M6 pins (doc/floorplan.rst). An outline
# with another lane centre sets its offset as PDN_M7_OFFSET.
set m7_offset 3.776
if {[info exists ::env(PDN_M7_OFFSET)]} {
  set m7_offset $::env(PDN_M7_OFFSET)
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 4.0
# M9 runs north to south with a strap of each rail every 12.5 um, so that
# every bump of the two 50 um bump grids lands on a strap of its own rail:
# VSS straps are centred at x = 11.7 + 12.5k and VDD straps at 17.95 + 12.5k.
add_pdn_stripe -grid core -layer M9 -width 3.2 -spacing 3.05 -pitch 12.5 -offset 9.54
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants wider via spacing than pdngen's default arrays,
# between M6 and M7 in both directions and between M8 and M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their grids end in M6 pins, which the M7 straps cross and join.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {sge_ingress sge_lane}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
