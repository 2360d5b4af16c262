# Synthesis

yosys -import
source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl
file mkdir $build_dir/reports
puts "synth: $design at $clock_period_ps ps, Vt [join $synth_vts {, }]"

# Read the cells and macros as black boxes
set liberty_files {}
foreach vt $synth_vts {
    lappend liberty_files {*}[vt_libs $vt SS]
}
foreach master $macro_masters {
    lappend liberty_files [dict get $macro_lib $master]
}
foreach file $liberty_files {
    read_liberty -overwrite -setattr liberty_cell -lib $file
}
foreach {master views} $extra_blocks {
    read_liberty -overwrite -setattr liberty_cell -lib [dict get $views SS]
}

# Read the RTL
set slang_args [list --top $design --ignore-assertions]
foreach {name value} $rtl_parameters {
    lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design

# Keep the synchronizers as modules so that scan can find their first stage
foreach module $keep_modules {
    setattr -mod -set keep_hierarchy 1 $module*
}

# Map to generic gates, with the level's carry structure for adders
set synth_args [list -top $design -flatten -noabc]
if {$carry_map ne "ripple"} {
    lappend synth_args -extra-map +/choices/$carry_map.v
}
synth {*}$synth_args
chformal -remove
opt -purge
yosys rename -wire -suffix _reg t:*DFF*

# Map flops
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
set flop_vt [lindex $synth_vts 0]
dfflibmap -liberty [lindex [vt_libs $flop_vt SS] end] {*}$dont_use_args
opt

# Map logic for delay
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_[dict get $vt_tag $flop_vt]"
puts $channel "set_load 3.9"
close $channel
set liberty_args {}
foreach vt $synth_vts {
    foreach file [vt_libs $vt SS] {
        lappend liberty_args -liberty $file
    }
}
set abc_args [list -D $abc_delay_ps -constr $constraint_file]
if {$abc_script ne ""} {
    lappend abc_args -script $abc_script
}
setundef -zero
abc {*}$abc_args {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_[dict get $vt_tag $flop_vt] A Y
opt_clean -purge

# Report and write
check -assert -mapped
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
file copy -force $build_dir/synth.v $build_dir/1_synth.v
puts "synth: wrote $build_dir/synth.v"
