# Outline aspects and slice utilization

set check_name outline
source scripts/check_common.tcl

# Aspect within 2% as for the placed check, since the die is snapped to
# whole rows and sites. Utilization is judged to the stated whole percent.
set aspect_tolerance 0.02
set targets {
    qm_slice {aspect 1.5 utilization_pct 52}
    qm_top {aspect 2.5}
}

set databases [dict create \
    qm_slice [setting SLICE_DB build/qm_slice/final.odb] \
    qm_top [setting TOP_DB build/qm_top/final.odb]]
set figures {}
set misses {}
foreach level [check_levels] {
    set path [dict get $databases $level]
    need_file $path "$level database"
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        fail "cannot read $path: $message"
    }
    set block [[$db getChip] getBlock]
    if {[$block getName] ne $level} {
        fail "$path holds [$block getName], not $level"
    }
    set target [dict get $targets $level]
    set dbu [$block getDbUnitsPerMicron]

    # Measure the die
    set die [$block getDieArea]
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    if {$width <= 0 || $height <= 0} {
        fail "$level has no die area"
    }
    set aspect [expr {$width / $height}]
    set wanted [dict get $target aspect]
    progress [format "%s: die %.2f x %.2f um, aspect %.3f (target %.2f)" $level $width $height $aspect $wanted]
    lappend figures [format "%s aspect %.3f" $level $aspect]
    if {abs($aspect / $wanted - 1.0) > $aspect_tolerance} {
        lappend misses [format "%s aspect %.3f is not %.2f" $level $aspect $wanted]
    }

    # Measure the utilization of the core: cells, taps and macros
    if {![dict exists $target utilization_pct]} {
        continue
    }
    set core [$block getCoreArea]
    set area 0.0
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            incr unplaced
        }
        if {[$master getType] ne "CORE_WELLTAP" && [is_physical $master]} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    if {$unplaced} {
        fail "$level has $unplaced unplaced instances, so $path is no placed design"
    }
    set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
    set wanted [dict get $target utilization_pct]
    progress [format "%s: utilization %.2f%% (target %d%%, so %.1f%% to %.1f%%)" $level $utilization \
        $wanted [expr {$wanted - 0.5}] [expr {$wanted + 0.5}]]
    lappend figures [format "%s utilization %.1f%%" $level $utilization]
    if {$utilization < $wanted - 0.5 || $utilization >= $wanted + 0.5} {
        lappend misses [format "%s utilization %.1f%% is not %d%%" $level $utilization $wanted]
    }
}

if {[llength $misses]} {
    fail [join $misses {, }]
}
pass [join $figures {, }]
