proc clock_source {net} {
    global clock_source_of
    set name [$net getName]
    if {[info exists clock_source_of($name)]} {
        return $clock_source_of($name)
    }
    set source unclocked
    foreach bterm [$net getBTerms] {
        set source [$bterm getName]
    }
    if {$source eq "unclocked"} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_slgcp* $master]} {
                set source [clock_source [[$inst findITerm CLK] getNet]]
            } elseif {[string match sg13g2_buf* $master]} {
                set source [clock_source [[$inst findITerm A] getNet]]
            } elseif {[string match sg13g2_inv* $master]} {
                set source "[clock_source [[$inst findITerm A] getNet]] inverted"
            }
        }
    }
    set clock_source_of($name) $source
    return $source
}
