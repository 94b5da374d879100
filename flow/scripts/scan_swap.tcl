# Scan flop swap
# Every plain flop becomes the kit's scan flop of the same edge, drive and Vt,
# with SE on scan_en. The reset synchronizers use the set/reset flop, which has
# no scan twin, so they stay as they are. The swap keeps each register's name.
# SI stays open until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Divider registers drive the divided clocks, so a chain load through them
# would clock every dev and sec register from shifted data. They stay plain
# flops, like the reset synchronizers. The phase registers beside them are
# ordinary core flops and are scanned.
source [file join [file dirname [info script]] dividers.tcl]
set dividers [divider_registers]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge drive flavour]} {
    continue
  }
  if {$inst in $dividers} {
    continue
  }
  set twin [$db findMaster "SDF${edge}x${drive}_${flavour}"]
  if {$twin eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${name}__plain"
  set scan_flop [odb::dbInst_create $block $twin $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
foreach inst $dividers {
  utl::report "Scan: [$inst getName] stays a plain flop"
}
utl::report "Scan: $swapped flops swapped for scan flops"
