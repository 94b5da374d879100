# Macro placement
# The cache SRAMs sit along the south edge as four way pairs, way 0 at the
# west. Within a pair the tag SRAM is mirrored (FN) so that its M4 pins face
# east, into a channel shared with the translation SRAM (N, pins facing west).
# Neighbouring pairs stand back to back. The OST and replay register files
# stand in the west, mirrored so that their pins face east.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
lassign $::env(MACRO_HALO) halo_x halo_y

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Lower-left corners snap to the site grid, counted from the core's corner.
proc snap {value origin pitch} {
  expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

proc snap_up {value origin pitch} {
  expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}
}

proc place_fixed {inst x y orientation} {
  upvar halo_x halo_x halo_y halo_y dbu dbu
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBox_create $inst [expr {int(-$halo_x * $dbu)}] [expr {int(-$halo_y * $dbu)}] \
    [expr {int($halo_x * $dbu)}] [expr {int($halo_y * $dbu)}]
  utl::report [format "Macro %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# Cache SRAMs by way and role
set srams [instances_of fakeram_256x64]
if {[llength $srams] != 8} {
  error "expected 8 fakeram_256x64, found [llength $srams]"
}
set ways [dict create]
foreach inst $srams {
  set name [$inst getName]
  if {![regexp {(\d+)\D*$} $name -> way]} {
    error "no way index in $name"
  }
  set role [expr {[regexp -nocase {tag} $name] ? "tag" : "translation"}]
  if {[dict exists $ways $way $role]} {
    error "two $role SRAMs for way $way"
  }
  dict set ways $way $role $inst
}
if {[lsort -integer [dict keys $ways]] ne {0 1 2 3}} {
  error "SRAM ways are [dict keys $ways], expected 0 to 3"
}

# South band
# Each SRAM takes a whole number of sites, and the rest of the width is
# shared out between the four channels.
lassign [size_of [lindex $srams 0]] sram_width sram_height
set sram_step [snap_up $sram_width 0 $site_width]
# The backs of neighbouring pairs keep a halo's width apart, since their M4
# obstructions may not abut.
set pair_gap [snap_up [expr {2 * $halo_x}] 0 $site_width]
set channel [snap [expr {($core_right - $core_left - 8 * $sram_step - 3 * $pair_gap) / 4}] 0 $site_width]
set x $core_left
set sram_top [expr {$core_bottom + $sram_height}]
set mouths {}
foreach way {0 1 2 3} {
  place_fixed [dict get $ways $way tag] $x $core_bottom MY
  set channel_left [expr {$x + $sram_width}]
  set x [expr {$x + $sram_step + $channel}]
  place_fixed [dict get $ways $way translation] $x $core_bottom R0
  lappend mouths [list $channel_left $x]
  set x [expr {$x + $sram_step + $pair_gap}]
}
utl::report [format "SRAM channels %.3f um wide" $channel]

# Channel mouths
# Soft blockages keep the global placer from packing the mouths, where the
# channel's wires turn north; repair buffers may still land there.
set mouth_depth $::env(CHANNEL_MOUTH_DEPTH)
foreach mouth $mouths {
  lassign $mouth left right
  set blockage [odb::dbBlockage_create $block \
    [expr {int(($left + $halo_x) * $dbu)}] [expr {int(($sram_top - $mouth_depth) * $dbu)}] \
    [expr {int(($right - $halo_x) * $dbu)}] [expr {int(($sram_top + $halo_y) * $dbu)}]]
  $blockage setSoft
}

# Register files in the west
set ost [instances_of fakeregfile_128x64]
set replay [instances_of fakeregfile_64x64]
if {[llength $ost] != 1 || [llength $replay] != 1} {
  error "expected one fakeregfile_128x64 and one fakeregfile_64x64"
}
lassign [size_of $ost] ost_width ost_height
lassign [size_of $replay] replay_width replay_height
set column_left [snap [expr {$core_left + $::env(REGFILE_WEST_OFFSET)}] $core_left $site_width]
set free_bottom [expr {$sram_top + 2 * $halo_y}]
set free_height [expr {$core_top - $free_bottom}]
if {$ost_height + $replay_height + 4 * $halo_y + $row_height <= $free_height} {
  set y [snap [expr {$free_bottom + ($free_height - $ost_height - $replay_height) / 2}] $core_bottom $row_height]
  place_fixed $replay $column_left $y MY
  place_fixed $ost $column_left [snap_up [expr {$y + $replay_height + 2 * $halo_y}] $core_bottom $row_height] MY
} elseif {$ost_height + 2 * $halo_y <= $free_height} {
  # A short core takes the two side by side, each with its own pin channel.
  set y [snap [expr {$free_bottom + ($free_height - $ost_height) / 2}] $core_bottom $row_height]
  place_fixed $ost $column_left $y MY
  set x [snap [expr {$column_left + $ost_width + $::env(REGFILE_WEST_OFFSET)}] $core_left $site_width]
  place_fixed $replay $x $y MY
} else {
  error "no room for the register files above the SRAM band"
}
