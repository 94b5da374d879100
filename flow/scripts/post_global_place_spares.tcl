# After global placement: spare groups, then the scan chains through them

source [file join [file dirname [info script]] spares.tcl]

# The groups land on cells that the placer had already spread, and
# legalizing pushed those cells into the rows beside the groups, where global
# route then came a track short (release 2.3's first layouts, beside three
# groups). The placer spreads them again around the groups, which are firm,
# with timing in view as in its first pass.
global_placement -incremental -timing_driven -routability_driven -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Clocks of the spare flops, chosen again
# The spreading moves the registers that chose a group's clocks, and on
# release 2.3's first record run three grid groups' clk_dev flops were left
# 11 to 12 um from the nearest clk_dev register (reach 10.8 um). Each flop
# now takes its group's clocks from the registers where they lie now, and a
# second clock only where one of its registers lies within the reach less
# SPARE_CLOCK_MARGIN um, since legalizing and repair still move them.
set registers {}
dict for {inst domain} $domain_of {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend registers [list $x $y $domain]
}
set ::registers $registers
set firm_reach [expr {$reach - $::env(SPARE_CLOCK_MARGIN) * $dbu}]
set moved 0
foreach point $points {
  lassign $point group x y kind
  lassign [group_clocks $x $y $kind] first second
  if {$kind eq "security" && $first ne "clk_sec"} {
    set second $first
    set first clk_sec
  }
  if {$second ne $first} {
    set near 0
    foreach register $registers {
      lassign $register rx ry domain
      if {$domain eq $second && abs($rx - $x) + abs($ry - $y) <= $firm_reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      set second $first
    }
  }
  foreach index {0 1} domain [list $first $second] {
    set flop [$block findInst "spare_${group}_sdf_$index"]
    if {$flop eq "NULL"} {
      error "Spares: no flop spare_${group}_sdf_$index"
    }
    set clock_pin [$flop findITerm CLK]
    set net [dict get $root_net $domain]
    if {[$clock_pin getNet] ne $net} {
      $clock_pin disconnect
      $clock_pin connect $net
      incr moved
    }
  }
}
utl::report "Spares: $moved flops on another clock after the spreading"

source [file join [file dirname [info script]] scan_stitch.tcl]
