# -----------------------------------------------------------------------------
# parasitics.tcl : wire scaling by corner and routed parasitics
# -----------------------------------------------------------------------------

# Capacitance by corner
# Sign-off extracts the routed wires once with the kit's rules and scales
# every capacitance of the result, ground and coupling alike, by 1.12 at
# the slow corner and 0.88 at the fast one. Resistance stays nominal. The
# flow's estimates and its own extraction take the same factors.
array set cap_scale {slow 1.12 fast 0.88 typ 1.0}

# Corner of a scene: slow, fast or typ, by the end of its name
proc scene_corner {scene} {
    foreach corner {slow fast typ} {
        if {$scene eq $corner || [string match *_$corner $scene]} {
            return $corner
        }
    }
    error "scene $scene: no corner in its name"
}

# Copy of a SPEF file with its capacitance unit scaled
proc scale_spef {from to factor} {
    set in  [open $from]
    set out [open $to w]
    set scaled 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
            puts $out [format "*C_UNIT %.6g %s" [expr {$value * $factor}] $unit]
            set scaled 1
            break
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$scaled} {
        error "$from: no *C_UNIT line"
    }
}

# Scaled copies of a nominal SPEF file, read into every scene
proc read_scaled_parasitics {nominal folder} {
    global cap_scale
    set corners {}
    foreach scene [get_scenes *] {
        set name [get_name $scene]
        set corner [scene_corner $name]
        if {$corner ni $corners} {
            scale_spef $nominal $folder/$corner.spef $cap_scale($corner)
            lappend corners $corner
        }
        read_spef -corner $name $folder/$corner.spef
    }
}

# Routed parasitics of every scene
# The extraction gives one nominal result for all corners. It is written
# once and read back into each scene with its corner's factor. Returns the
# nominal file.
proc read_routed_parasitics {folder} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    file mkdir $folder
    set nominal $folder/nominal.spef
    write_spef $nominal
    read_scaled_parasitics $nominal $folder
    return $nominal
}
