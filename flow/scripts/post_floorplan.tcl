# After the floorplan: scan flops, then the divided clocks' own nets

source [file join [file dirname [info script]] scan_swap.tcl]
protect_clock_generation [divider_registers]
