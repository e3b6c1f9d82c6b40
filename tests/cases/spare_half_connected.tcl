# -----------------------------------------------------------------------------
# spare_half_connected.tcl : one spare connected on one side only
# -----------------------------------------------------------------------------
# A spare in use loses one input. With no spare in use, a free spare takes
# a signal on one input and keeps its output open. The database refuses to
# connect a pin of a held cell, so the spare is released first.
set block [ord::get_db_block]

set names {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_[a-z]+[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind] && $kind ne "tie"} {
        lappend names [$inst getName]
    }
}

# Spare in use
# The input cut is one on a signal with other loads if there is one, so
# that the spare driving it stays in use, else one on a tie.
proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

set used {}
set shared {}
set single {}
set tied {}
foreach name [lsort -dictionary $names] {
    set inst [$block findInst $name]
    set in_use 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]]} {
            set in_use 1
        }
    }
    if {!$in_use} continue
    lappend used $inst
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
            lappend tied $iterm
        } elseif {[loads [$iterm getNet]] > 1} {
            lappend shared $iterm
        } else {
            lappend single $iterm
        }
    }
}

if {[llength $used]} {
    set cut [lindex [concat $shared $single $tied] 0]
    set spare [$cut getInst]
    $spare setDoNotTouch 0
    puts "cut [$spare getName]/[[$cut getMTerm] getName] from [[$cut getNet] getName]"
    $cut disconnect
} else {
    set spare  [$block findInst spare_south3_nand2_0]
    set signal [[$block findBTerm "desc_data\[0\]"] getNet]
    $spare setDoNotTouch 0
    [$spare findITerm A] connect $signal
    puts "connected [$spare getName]/A to [$signal getName], its output open"
}
