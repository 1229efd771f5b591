# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
set core_m5_pitch 5.4
if {[info exists ::env(LAYOUT_CORE_M5_PITCH)]} {
  set core_m5_pitch $::env(LAYOUT_CORE_M5_PITCH)
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east to west and meet only through M7, whose shapes may
# be at most 0.64 um wide across its direction, so M7 carries narrow straps too.
# The VC queues draw their current through the few M7 and M8 crossings over
# them, and at 10.8 um or 5.4 um their drop stayed over the limit, so the M7
# straps stand at 2.7 um. M7 carries few signal wires.
# The default via arrays break the cut spacing of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros' rails are M4. One core M5 strap of each net crosses a VC queue,
# which fed its whole current and dropped 8.5 mV there, so the macro grid adds
# M5 straps at 2.16 um over each macro. Its halo stops short of the rows' own
# 2 um, so the first rail beside a macro still meets the core grid's straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 1.8
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M2 M5}

# At 1 GHz the VC queues draw a sixth more current, and their drop went over
# the limit, with the M4 rails feeding each queue through the M5 straps over
# it. Their straps stand at 1.08 um in the standard block (the layout's
# settings give the pitch), which halves that part of the path. The
# replay RAMs keep 2.16 um, because at 1.08 um a strap would fall on their
# edge where no via fits.
define_pdn_grid -name queues -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo 1.8
add_pdn_stripe -grid queues -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(LAYOUT_QUEUE_STRAP_PITCH) -offset 0.3
add_pdn_connect -grid queues -layers {M4 M5}
add_pdn_connect -grid queues -layers {M5 M6}
add_pdn_connect -grid queues -layers {M2 M5}
