# Setup margin on macro paths

set check_name macro_margin
source scripts/check_common.tcl
set margin_ps 40.0

# Time the slice alone in functional mode at the slow corner
set parasitics [load_level qm_slice SS]
read_mode_sdc [setting SDC constraints/qm_slice/func.sdc]
progress "timing func at SS with $parasitics parasitics"

# Judge every path into and out of each macro
set worst 1e9
set worst_text ""
set short 0
foreach {name into out from to} [macro_slacks ""] {
    progress [format "%s: %.1f ps in from %s, %.1f ps out to %s" $name $into $from $out $to]
    foreach {slack text} [list $into "into $name from $from" $out "out of $name to $to"] {
        if {$slack < $worst} {
            set worst $slack
            set worst_text $text
        }
        if {$slack < $margin_ps} {
            incr short
        }
    }
}
if {$worst_text eq ""} {
    fail "the netlist holds no macro"
}
set figure [format "%.1f ps %s" $worst $worst_text]
if {$short} {
    fail "$short macro sides have under $margin_ps ps, worst $figure"
}
pass "$figure (at least $margin_ps ps, $parasitics parasitics)"
