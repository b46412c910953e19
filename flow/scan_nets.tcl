# cell pin that drives a net; empty for a port or an open net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    return ""
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} { return [input_port $net] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*gcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# constant nets, seen through buffers
proc tied_low {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_tielo"} { return 1 }
        if {![string match sg13g2_buf_* $master]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# a read register takes DOUT of a macro on its D pin
proc reads_macro {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [net_driver $net]
    if {$driver eq ""} { return 0 }
    expr {[[[$driver getInst] getMaster] isBlock] && [string match *DOUT* [[$driver getMTerm] getName]]}
}
