# Project check helpers

proc progress {text} {
    puts "$::check_name: $text"
    flush stdout
}

proc pass {figure} {
    puts "PASS $::check_name $figure"
    flush stdout
    exit 0
}

proc fail {reason} {
    puts "FAIL $::check_name $reason"
    flush stdout
    exit 1
}

proc need_file {path what} {
    if {$path eq "" || ![file exists $path]} {
        fail "$what $path is missing"
    }
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Levels to judge, both unless LEVELS names some
proc check_levels {} {
    set levels [setting LEVELS {qm_slice qm_top}]
    foreach level $levels {
        if {$level ni {qm_slice qm_top}} {
            fail "unknown level $level in LEVELS"
        }
    }
    return $levels
}

# Read one level's database, or fail with the reason
proc read_level_db {path} {
    need_file $path "database"
    if {[catch {read_db $path} message]} {
        fail "cannot read $path: $message"
    }
    return [ord::get_db_block]
}

# Physical-only cells count for no figure
proc is_physical {master} {
    return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} \
        || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

# Read the kit's Liberty at one corner: every Vt and both macros
proc read_corner_libs {corner} {
    uplevel #0 {source flow/lib/platform.tcl}
    # The kit's Liberty carries timing groups on output pins by design
    if {[info commands suppress_message] ne ""} {
        suppress_message STA 1212
    } else {
        suppress_msg 1212
    }
    foreach vt {LVT RVT SLVT} {
        foreach file [vt_libs $vt $corner] {
            need_file $file "Liberty file"
            read_liberty $file
        }
    }
    foreach master {fakeram7_256x32 fakeregfile_128x64} {
        read_liberty [dict get $::macro_lib $master]
    }
}

# Load one level for timing: the signed-off netlist and parasitics, or a
# flow database with parasitics extracted from its wires or estimated from
# its placement
proc load_level {level corner} {
    set database [setting DATABASE ""]
    if {$database ne ""} {
        if {[info commands read_db] eq ""} {
            fail "DATABASE needs openroad, not sta"
        }
        set block [read_level_db $database]
        read_corner_libs $corner
        set routed 0
        foreach net [$block getNets] {
            if {[$net getWire] ne "NULL"} {
                set routed 1
                break
            }
        }
        if {$routed} {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
            set parasitics extracted
        } else {
            estimate_placed_parasitics
            set parasitics estimated
        }
        progress "read $database, parasitics $parasitics"

        # A clock port that still drives the registers itself has no tree
        set clock [$block findBTerm core_clk]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            fail "$database has no core_clk port"
        }
        set ::ideal_clocks [expr {[llength [[$clock getNet] getITerms]] > 64}]
        return $parasitics
    }
    set netlist [setting NETLIST build/signoff/$level/layout/final.v]
    set spef [setting SPEF build/signoff/$level/parasitics/$corner.spef]
    need_file $netlist "$level netlist"
    need_file $spef "$level parasitics"
    read_corner_libs $corner
    read_verilog $netlist
    link_design $level
    read_spef_checked $spef {}
    progress "read $netlist and $spef"
    return extracted
}

# Estimate wire parasitics from placement with the flow's layer figures
proc estimate_placed_parasitics {} {
    foreach {layer rc} $::layer_rc {
        set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
    }
    foreach {via resistance} $::via_resistance {
        set_layer_rc -via $via -resistance $resistance
    }
    set_wire_rc -signal -layers {M3 M4}
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Read a SPEF and fail if any of its names is missing from the netlist
# Each net is reduced to the driver's pi model and Elmore delays as it is
# read. The delay calculator reduces it the same way, and the flat design
# with eight slice copies does not fit in memory unreduced.
proc read_spef_checked {spef path} {
    set arguments [expr {$path eq "" ? {} : [list -path $path]}]
    sta::redirect_string_begin
    set failed [catch {read_spef -reduce {*}$arguments $spef} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        fail "cannot read $spef: $message"
    }
    set lost [regexp -all -line {not found} $text]
    if {$lost} {
        fail "$lost names of $spef are not in the netlist, first: [lindex [regexp -inline -line {.*not found.*} $text] 0]"
    }
}

# Read one mode's SDC with the clocks propagated once the tree is built
proc read_mode_sdc {files} {
    set ideal [expr {([info exists ::ideal_clocks] && $::ideal_clocks) || [setting IDEAL_CLOCKS 0]}]
    set ::clock_tree_built [expr {!$ideal}]
    foreach file $files {
        need_file $file "SDC"
        if {[catch {read_sdc $file} message]} {
            fail "cannot read $file: $message"
        }
    }
    if {$ideal} {
        progress "clocks ideal, since the design has no clock tree yet"
    } else {
        set_propagated_clock [all_clocks]
    }
}

# Worst setup slack in ps into and out of each macro under a prefix
proc macro_slacks {prefix} {
    set found {}
    foreach inst [get_cells -hierarchical *] {
        set master [get_property $inst ref_name]
        set name [get_full_name $inst]
        if {$master ni {fakeram7_256x32 fakeregfile_128x64} || ![string match $prefix* $name]} {
            continue
        }
        # A new search frees the path ends of the last one, so each is read at once.
        set into [lindex [find_timing_paths -to $inst -path_delay max] 0]
        if {$into eq ""} {
            fail "macro $name has no timed path into it"
        }
        set into_slack [get_property $into slack]
        set from [get_full_name [get_property $into startpoint]]
        set out [lindex [find_timing_paths -from $inst -path_delay max] 0]
        if {$out eq ""} {
            fail "macro $name has no timed path out of it"
        }
        lappend found $name $into_slack [get_property $out slack] $from [get_full_name [get_property $out endpoint]]
    }
    return $found
}
