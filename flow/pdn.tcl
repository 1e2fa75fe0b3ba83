source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/1_floorplan.odb
set_design_rules
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# one M6 pair is centred on the zone table, the only macro lower than the M6 pitch
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
        set zone_box [$inst getBBox]
    }
}
set zone_centre [expr {(([$zone_box yMin] + [$zone_box yMax]) / 2.0 - [[$block getCoreArea] yMin]) / $micron}]
set m6_offset [expr {fmod($zone_centre - (2 * 0.288 + 0.096) / 2 + 10.8, 10.8)}]
# one M8 pair is centred on the zone table too, so that its M7 straps rise at once
set m8_offset [expr {fmod($zone_centre - (1.6 + 1.6) / 2 + 10.8, 10.8)}]

# core grid
# rails on M1 and M2, sparse straps on M5 to M7, and a power-only mesh on M8 and M9 whose straps are the block pins
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset $m6_offset
# M7 to M9 at half the first pitch, because at 21.6 um the zone table drew its current through 11 um of M7
# and the length of one M6 pair (8.1% static drop)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 4.8
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 3.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays above M6 stand closer than the deck allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# M5 straps cross each macro's M4 supply pins at every orientation. The grid's halo stays inside the
# cut rows, so that the rails beside each macro keep their vias to the core straps.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# the zone table draws as much as a bank from an eighth of the rail length, so its grid is denser up to M7
define_pdn_grid -name zone -macro -cells fakeram7_64x28 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid zone -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid zone -layer M6 -width 0.288 -spacing 0.096 -pitch 1.536 -offset 0.2
add_pdn_stripe -grid zone -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 0.5
add_pdn_connect -grid zone -layers {M4 M5}
add_pdn_connect -grid zone -layers {M5 M6}
add_pdn_connect -grid zone -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid zone -layers {M7 M8} -cut_pitch {0.08 0.08}

pdngen

# every supply pin on its net, and both nets whole
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build_dir/2_pdn.odb
