# Supply pins

source $::env(TAS_FLOW)/setup.tcl

# Keep only the strap ends as supply pins, so that the grid is fed from the west and east
# edges as the chip's rings will feed it, not along the whole strap
set die_width [[[::tas::block] getDieArea] xMax]
set met5 [[[ord::get_db] getTech] findLayer met5]
foreach name {VDD VSS} {
    set bterm [[::tas::block] findBTerm $name]
    set ends {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set short [expr {[$box xMax] - [$box xMin] <= [::tas::to_dbu 20.0]}]
            if {$short && ([$box xMin] == 0 || [$box xMax] == $die_width)} {
                lappend ends [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    foreach end $ends {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 {*}$end
        $bpin setPlacementStatus FIRM
    }
    puts "tas: $name has [llength $ends] met5 strap ends as pins"
    if {[llength $ends] == 0} {
        error "tas: $name has no supply pin"
    }
}

# Every macro supply pin must reach the grid
foreach inst [::tas::all_macros] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "tas: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}
