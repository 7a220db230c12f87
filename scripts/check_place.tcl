set database [expr {[info exists ::env(PLACE_ODB)] ? $::env(PLACE_ODB) : "build/pnr/3_place.odb"}]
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
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "grid $net: $message"
    }
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

foreach failure $failures {
    puts "check_place: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "check_place: PASS"
