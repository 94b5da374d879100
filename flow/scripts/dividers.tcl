# Divider registers of the clock unit
# The database escapes the hierarchy's slashes, so names are matched without
# their backslashes.

proc divider_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $::env(DIVIDER_REGISTERS) {
      if {[string match $pattern $name] && ![string match $::env(DIVIDER_PHASE_REGISTERS) $name]} {
        lappend found $inst
        break
      }
    }
  }
  if {[llength $found] == 0} {
    error "no instance matches DIVIDER_REGISTERS"
  }
  return $found
}

# Cells from the divider registers to the generated clocks' source pins
proc generation_cells {dividers} {
  set sources {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      lappend sources {*}[get_property $clock sources]
    }
  }
  set outputs {}
  foreach inst $dividers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [sta::db_to_sta_pin $iterm]
      }
    }
  }
  set downstream [lmap cell [get_fanout -from $outputs -flat -only_cells] { get_full_name $cell }]
  set found {}
  foreach cell [get_fanin -to $sources -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[get_full_name $cell] in $downstream && $inst ni $dividers && $inst ni $found} {
      lappend found $inst
    }
  }
  return $found
}

# Divided clock nets
# The divider outputs also feed core logic as the phase, so placement repair
# would buffer them as data nets and put the clock mux at the end of a chain.
# Every load off the clock path moves behind a tap buffer of its own, and the
# nets on the clock path are kept from repair.
proc protect_clock_generation {dividers} {
  # Buffers that synthesis put between a divider and its clock mux go, so
  # that the divided clock starts at the register itself.
  set path_buffers {}
  foreach inst [generation_cells $dividers] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend path_buffers [get_full_name [sta::db_to_sta_inst $inst]]
    }
  }
  if {[llength $path_buffers] > 0} {
    remove_buffers {*}$path_buffers
  }
  set path [generation_cells $dividers]
  set taps 0
  foreach inst [concat $dividers $path] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set off_path {}
      set on_path 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[$load getInst] in $path} {
          incr on_path
        } else {
          lappend off_path [sta::db_to_sta_pin $load]
        }
      }
      if {$on_path == 0} {
        continue
      }
      set name [string map {\\ {} / _ . _ [ _ ] _} [$inst getName]]
      if {[llength $off_path] > 0} {
        insert_buffer -net [get_nets [$net getName]] -load_pins $off_path -buffer_cell $::env(CLOCK_TAP_CELL) \
          -buffer_name ${name}_tap -net_name ${name}_tap
        incr taps
      }
      set_dont_touch [get_nets [$net getName]]
    }
  }
  utl::report "Clock generation: [llength $path_buffers] buffers removed, [llength $path] path cells, $taps tap buffers, path nets kept from repair"
}
