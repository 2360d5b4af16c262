# SLVT share per level

set check_name slvt
source scripts/check_common.tcl
set slvt_max_pct 32.0

set databases [dict create \
    qm_slice [setting SLICE_DB build/qm_slice/final.odb] \
    qm_top [setting TOP_DB build/qm_top/final.odb]]
set figures {}
set over {}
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

    # Count standard cells by Vt, leaving out fill, taps, macros and slices
    set counts [dict create L 0 R 0 SL 0]
    set total 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_physical $master]} {
            continue
        }
        if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            fail "$level cell [$inst getName] has master [$master getName] of no known Vt"
        }
        dict incr counts $vt
        incr total
    }
    if {$total == 0} {
        fail "$path holds no standard cell"
    }
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    progress [format "%s: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $level $total \
        [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
    lappend figures [format "%s %.1f%%" $level $share]
    if {$share > $slvt_max_pct} {
        lappend over [format "%s has %.1f%% SLVT" $level $share]
    }
}

if {[llength $over]} {
    fail "[join $over {, }], above $slvt_max_pct%"
}
pass "[join $figures {, }] (at most $slvt_max_pct%)"
