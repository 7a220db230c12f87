set database [expr {[info exists ::env(PLACE_ODB)] ? $::env(PLACE_ODB) : "build/pnr/3_place.odb"}]
set stage [expr {[info exists ::env(PLACE_STAGE)] ? $::env(PLACE_STAGE) : "place"}]
if {$stage ni {gpl place}} {
    puts "check_place: FAIL PLACE_STAGE must be gpl or place, not '$stage'"
    exit 1
}
set failures {}

read_db $database
source flow/read_liberty.tcl

# CONSTRAINTS
# Missing names show as STA warnings in the log, which the caller searches.
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
read_sdc constraints/rdoq.sdc
if {![check_setup -verbose]} {
    lappend failures "timing setup: unconstrained endpoints, unclocked registers or loops"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        lassign $first name_a ax0 ay0 ax1 ay1
        lassign $second name_b bx0 by0 bx1 by1
        if {[string compare $name_a $name_b] >= 0} continue
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            lappend failures "macros $name_a and $name_b overlap"
        }
    }
}
puts "check_place: [llength $macros] macros"

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "check_place: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
        }
    }
}
if {$open_supplies} {
    lappend failures "$open_supplies supply pins are on no net"
}
proc check_grid {} {
    global failures
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            lappend failures "grid $net: $message"
        }
    }
}

# PLACEMENT AND GRID
# A global placement is not on rows yet, so its cell pins miss the supply rails
# and cells may overhang the core edge. Every cell must be placed inside the
# die, and a trial legalization with the flow's padding, which is never written
# back, must then pass the placement and grid checks.
if {$stage eq "gpl"} {
    set die [$block getDieArea]
    set unplaced 0
    set outside 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            incr unplaced
            if {$unplaced <= 10} {
                puts "check_place: [$inst getName] is not placed"
            }
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            incr outside
            if {$outside <= 10} {
                puts "check_place: [$inst getName] lies outside the die"
            }
        }
    }
    if {$unplaced} {
        lappend failures "$unplaced cells are not placed"
    }
    if {$outside} {
        lappend failures "$outside cells lie outside the die"
    }

    source flow/settings.tcl
    set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
    if {[catch {detailed_placement} message]} {
        lappend failures "trial legalization: $message"
    } elseif {[catch {check_placement -verbose} message]} {
        lappend failures "placement after trial legalization: $message"
    } else {
        check_grid
    }
} else {
    check_grid
    if {[catch {check_placement -verbose} message]} {
        lappend failures "placement: $message"
    }
}

foreach failure $failures {
    puts "check_place: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "check_place: PASS ($stage)"
