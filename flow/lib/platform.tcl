# ASAP7 kit files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# Map a Vt name to the kit's file and cell suffix
set vt_tag [dict create LVT L RVT R SLVT SL]

proc vt_lef {vt} {
    return $::lef_dir/asap7sc7p5t_28_[dict get $::vt_tag $vt]_1x_220121a.lef
}

proc vt_gds {vt} {
    return $::platform_dir/gds/asap7sc7p5t_28_[dict get $::vt_tag $vt]_220121a.gds
}

# List the Liberty files of one Vt at one corner (SS, TT or FF)
proc vt_libs {vt corner} {
    set files {}
    foreach group {AO INVBUF OA SIMPLE} {
        set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    return $files
}

# Corners for timing, with the kit's supply and temperature
set corners {
    SS {voltage 0.63 temperature 100}
    TT {voltage 0.70 temperature 0}
    FF {voltage 0.77 temperature 25}
}

# Macro views
set macro_lef [dict create \
    fakeram7_256x32 $lef_dir/fakeram7_256x32.lef \
    fakeregfile_128x64 $lef_dir/fakeregfile_128x64.lef]
set macro_lib [dict create \
    fakeram7_256x32 $lib_dir/fakeram7_256x32.lib \
    fakeregfile_128x64 $lib_dir/fakeregfile_128x64.lib]

# Layer RC from the kit's correlation, per um
set layer_rc {
    M1 {7.04175e-02 1e-10}
    M2 {4.62311e-02 1.84542e-01}
    M3 {3.63251e-02 1.53955e-01}
    M4 {2.03083e-02 1.89434e-01}
    M5 {1.93005e-02 1.71593e-01}
    M6 {1.18619e-02 1.76146e-01}
    M7 {1.25311e-02 1.47030e-01}
}

# Give M8 and M9 the extraction rules' resistance, because the kit leaves
# them at zero and the grid analysis then stops (PSM-0021).
set power_layer_resistance {M8 8.4e-03 M9 8.9e-03}
set via_resistance {
    V1 1.72e-02 V2 1.72e-02 V3 1.72e-02 V4 1.18e-02 V5 1.18e-02
    V6 8.20e-03 V7 8.20e-03 V8 6.30e-03
}

# Cells by role
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# List the fill cells of each Vt, since a row takes only fill of its own implant
proc fill_cells {vts} {
    set masters {}
    foreach vt $vts {
        set tag [dict get $::vt_tag $vt]
        foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend masters ${name}_ASAP7_75t_$tag
        }
    }
    return $masters
}
set lockup_cell DLLx1_ASAP7_75t_L
set place_site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Routing tracks of the kit's grid; M2 carries seven tracks a row
proc make_kit_tracks {} {
    foreach {layer offset pitch} {M1 0.009 0.036 M3 0.009 0.036} {
        make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
    }
    foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
        make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
    }
    make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
    make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
    make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
    make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
    foreach layer {M8 M9} {
        make_tracks $layer -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
    }
}
