# Liberty files of each timing corner
# The SRAM models exist only once and are read at every corner.
set asap7_lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set corner_tags {ss SS tt TT ff FF}

proc corner_liberty_files {corner} {
    global asap7_lib_dir corner_tags
    if {![dict exists $corner_tags $corner]} {
        error "unknown corner $corner, expected one of [dict keys $corner_tags]"
    }
    set tag [dict get $corner_tags $corner]
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            lappend files [file join $asap7_lib_dir asap7sc7p5t_[format $group $vt $tag]]
        }
    }
    lappend files [file join $asap7_lib_dir fakeram_256x64.lib] [file join $asap7_lib_dir fakeregfile_128x64.lib]
    foreach file $files {
        if {![file exists $file]} { error "missing Liberty file $file" }
    }
    return $files
}

# The kit's Liberty files give some timing groups on output pins, which the reader warns about (STA-1212).
proc read_corner_liberty {corner} {
    suppress_msg 1212
    foreach file [corner_liberty_files $corner] {
        read_liberty $file
    }
}
