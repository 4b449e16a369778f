# Spare cell check

source $::env(FLOW_DIR)/common/load.tcl
source $flow/common/scan_stitch.tcl

# Record one fault as {kind text}
proc spare_fault {kind text} {
  lappend ::spare_faults [list $kind $text]
}

# Tell a buffer, or an inverter where asked, by the loaded libraries
proc spare_repeater {master inverters} {
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell eq "" || $cell eq "NULL"} {
    return 0
  }
  return [expr {[$cell is_buffer] || ($inverters && [$cell is_inverter])}]
}

# Trace a net back through repeaters to its source, as {port NAME ""
# INVERSIONS}, {pin INST PIN INVERSIONS} or none
proc spare_source {net inverters} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] "" $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    if {![spare_repeater [$inst getMaster] $inverters]} {
      return [list pin [$inst getName] [[$driver getMTerm] getName] $inversions]
    }
    if {[[sta::find_liberty_cell [[$inst getMaster] getName]] is_inverter]} {
      incr inversions
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return none
}

# Collect the loads past a net's repeaters, as {port NAME} and {pin INST PIN}
proc spare_loads {net inverters {depth 0}} {
  set loads {}
  if {$net eq "NULL" || $depth > 64} {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[spare_repeater [$inst getMaster] $inverters]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend loads {*}[spare_loads [$output getNet] $inverters [expr {$depth + 1}]]
        }
      }
    } else {
      lappend loads [list pin [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

# Name a traced end for a message
proc spare_end_name {end} {
  if {$end eq "none"} {
    return "no driver"
  }
  if {[lindex $end 0] eq "port"} {
    return "port [lindex $end 1]"
  }
  return "[lindex $end 1]/[lindex $end 2]"
}

# List an instance's signal pins of one direction, INPUT or OUTPUT
proc spare_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Read the spares that a metal-only patch uses, as a dict of each one's
# function and the pins that the patch wires
proc spare_patch_uses {path} {
  set uses [dict create]
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lassign [split $line "\t"] kind name connections function
    if {$kind eq "spare"} {
      dict set uses $name [list $function [lmap connection $connections {lindex [split $connection =] 0}]]
    }
  }
  close $in
  return $uses
}

# Check the spares of the loaded block against the plan and write their
# table, unless the table path is empty. Spares that a patch uses (uses, from
# spare_patch_uses) must have its pins off the low tie and an output that
# drives logic, and the rest stay spare. Returns the faults.
proc check_spares {database table {uses {}}} {
  set ::spare_faults {}

  # Require the plan's settings
  foreach name {spare_prefix spare_mix spare_reach spare_groups spare_tie_low spare_tie_low_pin spare_tie_high
      clock_gate_master scan_flop scan_enable scan_enable_pin scan_data_pin scan_output_pin scan_chains
      scan_in_port scan_out_port} {
    if {![info exists ::$name]} {
      spare_fault settings "no setting $name for $::level"
    }
  }
  if {[llength $::spare_faults] > 0} {
    return $::spare_faults
  }
  set prefix $::spare_prefix
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    spare_fault database "no block in $database"
    return $::spare_faults
  }
  set dbu [$block getDbUnitsPerMicron]

  # List a group's planned members
  set plan [dict create tie_low $::spare_tie_low tie_high $::spare_tie_high]
  foreach {master count} $::spare_mix {
    set kind [regsub {_ASAP7_75t_[A-Z]+$} $master {}]
    for {set copy 0} {$copy < $count} {incr copy} {
      dict set plan "${kind}_$copy" $master
    }
  }

  # Sort the spares into groups
  set groups [dict create]
  set spares {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "${prefix}_*" $name]} {
      continue
    }
    lappend spares $inst
    if {![regexp "^(${prefix}_(\\d+))_(.+)\$" $name -> group index member]} {
      spare_fault name "$name has no group index"
      continue
    }
    dict set groups $group $member $inst
  }
  puts "spares: [llength $spares] spare cells in [dict size $groups] groups in $database"
  if {[llength $spares] == 0} {
    spare_fault database "no spares in $database"
    return $::spare_faults
  }

  # Number the groups from 00 without a gap
  set indices {}
  foreach group [dict keys $groups] {
    set index [string range $group [string length "${prefix}_"] end]
    scan $index %d number
    if {$group ne [format "%s_%02d" $prefix $number]} {
      spare_fault group "$group is not numbered as ${prefix}_NN"
    }
    lappend indices $number
  }
  set indices [lsort -integer -unique $indices]
  for {set number 0} {$number <= [lindex $indices end]} {incr number} {
    if {$number ni $indices} {
      spare_fault group "[format %s_%02d $prefix $number] is missing, groups run to [format %02d [lindex $indices end]]"
    }
  }

  if {[dict size $groups] != $::spare_groups} {
    spare_fault group "[dict size $groups] groups, the plan has $::spare_groups"
  }

  # Compare members and masters with the plan
  puts "spares: checking the mix of each group"
  dict for {group members} $groups {
    dict for {member master} $plan {
      if {![dict exists $members $member]} {
        spare_fault mix "$group has no ${group}_$member ($master)"
      }
    }
    dict for {member inst} $members {
      if {![dict exists $plan $member]} {
        spare_fault mix "$group has ${group}_$member, which the plan does not hold"
      } elseif {[[$inst getMaster] getName] ne [dict get $plan $member]} {
        spare_fault master "${group}_$member is a [[$inst getMaster] getName], not a [dict get $plan $member]"
      }
    }
  }

  # Check placement, lock and dont_touch
  puts "spares: checking placement"
  set core [$block getCoreArea]
  foreach inst $spares {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {![$inst isPlaced]} {
      spare_fault placement "$name is not placed ($status)"
      continue
    }
    if {$status ne "LOCKED"} {
      spare_fault placement "$name is not locked ($status)"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
        || [$box yMax] > [$core yMax]} {
      spare_fault placement "$name lies outside the core"
    }
    set flop [regexp $::scan_flop [[$inst getMaster] getName]]
    if {!$flop && ![$inst isDoNotTouch]} {
      spare_fault dont_touch "$name is not dont_touch"
    }
  }

  # Check each group's low net and its loads
  puts "spares: checking ties and outputs"
  set clocks [dict keys $::scan_chains]
  dict for {group members} $groups {
    set low_name "${group}_low"
    set low [$block findNet $low_name]
    if {$low eq "NULL"} {
      spare_fault tie "$group has no net $low_name"
    } else {
      foreach bterm [$low getBTerms] {
        spare_fault tie "$low_name reaches port [$bterm getName]"
      }
      set driven 0
      foreach iterm [$low getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          if {[$inst getName] eq "${group}_tie_low" && $pin eq $::spare_tie_low_pin} {
            set driven 1
          } else {
            spare_fault tie "$low_name is driven by [$inst getName]/$pin"
          }
        } elseif {![string match "${group}_*" [$inst getName]]} {
          spare_fault output "$low_name of ${group}_tie_low drives [$inst getName]/$pin"
        }
      }
      if {!$driven} {
        spare_fault tie "$low_name is not driven by ${group}_tie_low/$::spare_tie_low_pin"
      }
    }

    dict for {member inst} $members {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set flop [regexp $::scan_flop $master]
      set used [dict exists $uses $name]
      set patched [expr {$used ? [lindex [dict get $uses $name] 1] : {}}]
      foreach iterm [spare_pins $inst INPUT] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {$pin in $patched} {
          if {$net_name eq ""} {
            spare_fault patch "$name/$pin, which the patch wires, is floating"
          } elseif {$net_name eq $low_name} {
            spare_fault patch "$name/$pin, which the patch wires, is still on $low_name"
          }
          continue
        }
        if {!$flop || $pin eq "D"} {
          if {$net_name eq ""} {
            spare_fault tie "$name/$pin is floating"
          } elseif {$net_name ne $low_name} {
            spare_fault tie "$name/$pin is on $net_name, not $low_name"
          }
          continue
        }

        # Follow the flop's clock, scan enable and scan input
        if {$net_name eq ""} {
          spare_fault scan "$name/$pin is floating"
        } elseif {$pin eq "CLK"} {
          set root [clock_root $iterm]
          if {$root ni $clocks} {
            spare_fault scan "$name/CLK is on $net_name, which no clock port of the level drives"
          }
        } elseif {$pin eq $::scan_enable_pin} {
          # Allow inverter pairs, which repair puts into the scan enable's
          # tree, but never an odd count
          set origin [spare_source $net 1]
          if {[lrange $origin 0 1] ne [list port $::scan_enable]} {
            spare_fault scan "$name/$pin comes from [spare_end_name $origin], not from $::scan_enable"
          } elseif {[lindex $origin 3] % 2} {
            spare_fault scan "$name/$pin takes $::scan_enable through [lindex $origin 3] inverters"
          }
        } elseif {$pin eq $::scan_data_pin} {
          set origin [spare_source $net 1]
          if {!([lindex $origin 0] eq "port" && [string match "${::scan_in_port}*" [lindex $origin 1]])
              && !([lindex $origin 0] eq "pin" && [lindex $origin 2] eq $::scan_output_pin
                   && [regexp $::scan_flop [[[$block findInst [lindex $origin 1]] getMaster] getName]])} {
            spare_fault scan "$name/$pin comes from [spare_end_name $origin], not from a chain"
          }
        } else {
          spare_fault scan "$name/$pin is an input that the plan does not name"
        }
      }

      # Require open outputs, but for the chain's scan output
      foreach iterm [spare_pins $inst OUTPUT] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$member eq "tie_low" && $pin eq $::spare_tie_low_pin} {
          continue
        }
        if {$flop && $pin eq $::scan_output_pin} {
          set loads [spare_loads $net 1]
          if {[llength $loads] == 0} {
            spare_fault scan "$name/$pin reaches no scan input"
          }
          if {$used} {
            # A used flop's output drives the patch's logic beside its chain
            set chained 0
            foreach end $loads {
              if {[lindex $end 0] eq "port" && [string match "${::scan_out_port}*" [lindex $end 1]]} {
                set chained 1
              } elseif {[lindex $end 0] eq "pin" && [lindex $end 2] eq $::scan_data_pin
                  && [regexp $::scan_flop [[[$block findInst [lindex $end 1]] getMaster] getName]]} {
                set chained 1
              }
            }
            if {!$chained} {
              spare_fault scan "$name/$pin, which the patch uses, reaches no scan input"
            }
            if {[llength $loads] < 2} {
              spare_fault patch "$name/$pin, which the patch uses, drives nothing beside its chain"
            }
            continue
          }
          foreach end $loads {
            if {[lindex $end 0] eq "port" && [string match "${::scan_out_port}*" [lindex $end 1]]} {
              continue
            }
            if {[lindex $end 0] eq "pin" && [lindex $end 2] eq $::scan_data_pin
                && [regexp $::scan_flop [[[$block findInst [lindex $end 1]] getMaster] getName]]} {
              continue
            }
            spare_fault output "$name/$pin drives [spare_end_name $end]"
          }
          continue
        }
        if {$used} {
          if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            spare_fault patch "$name/$pin, which the patch uses, drives nothing"
          }
          continue
        }
        if {$net eq "NULL"} {
          continue
        }
        foreach bterm [$net getBTerms] {
          spare_fault output "$name/$pin drives port [$bterm getName]"
        }
        foreach load [$net getITerms] {
          if {$load ne $iterm} {
            spare_fault output "$name/$pin drives [[$load getInst] getName]/[[$load getMTerm] getName]"
          }
        }
      }
    }
  }

  foreach name [dict keys $uses] {
    if {[$block findInst $name] eq "NULL"} {
      spare_fault patch "the patch uses $name, which is not in $database"
    }
  }

  # Average each group's cell centres, in um
  set centres {}
  set area 0.0
  dict for {group members} $groups {
    set x 0.0
    set y 0.0
    dict for {member inst} $members {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
    set count [dict size $members]
    lappend centres [list $group [expr {$x / $count}] [expr {$y / $count}]]
  }

  # Measure each register's distance to the nearest group
  puts "spares: checking the reach of every register"
  set registers 0
  set farthest 0.0
  set farthest_name ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [regexp $::clock_gate_master [$master getName]]
        || [string match "${prefix}_*" [$inst getName]]} {
      continue
    }
    incr registers
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest 1e9
    set nearest_group ""
    foreach centre $centres {
      lassign $centre group group_x group_y
      set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_group $group
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_name [$inst getName]
    }
    if {$nearest > $::spare_reach} {
      spare_fault reach [format "%s is %.1f um from %s, beyond %.1f um" [$inst getName] $nearest \
        $nearest_group $::spare_reach]
    }
  }
  if {$registers == 0} {
    spare_fault reach "no registers in $database"
  }

  # Sum the spares' leakage. Every spare needs its own line in the report,
  # so that a line left unread fails.
  puts "spares: leakage at the loaded libraries"
  set names [lsort [lmap inst $spares {$inst getName}]]
  tee -quiet -variable power_text [list report_power -instances [get_cells $names] -digits 6]
  set leakage 0.0
  set read [dict create]
  foreach line [split $power_text "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leak total name]
        && [string is double -strict $leak] && [string match "${prefix}_*" $name]} {
      set leakage [expr {$leakage + $leak}]
      dict set read $name 1
    }
  }
  if {[dict size $read] != [llength $names]} {
    spare_fault leakage "the power report gives [dict size $read] of [llength $names] spares"
  }

  # Compare each spare flop's clock at SS with the registers of its clock
  # within the reach, when the caller has loaded parasitics
  if {[info exists ::spare_timing] && $::spare_timing} {
    puts "spares: clock arrivals of the spare flops at the slow corner"
    set arrivals [dict create]
    set spare_clocks [dict create]
    foreach clock [all_clocks] {
      foreach pin [register_clock_pins [get_name $clock]] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[string match "${prefix}_*" [$inst getName]]} {
          dict lappend spare_clocks [$inst getName] [get_name $clock]
          continue
        }
        set box [$inst getBBox]
        dict lappend arrivals [get_name $clock] [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [clock_arrival $pin slow]]
      }
    }
    set low 1e9
    set high -1e9
    foreach inst $spares {
      if {![regexp $::scan_flop [[$inst getMaster] getName]]} {
        continue
      }
      set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
      set clocks [expr {[dict exists $spare_clocks [$inst getName]] ? [dict get $spare_clocks [$inst getName]] : {}}]
      if {[llength $clocks] != 1} {
        spare_fault scan "[$inst getName]/CLK has [llength $clocks] clocks"
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set sum 0.0
      set count 0
      foreach entry [dict get $arrivals [lindex $clocks 0]] {
        lassign $entry register_x register_y arrival
        if {abs($register_x - $x) + abs($register_y - $y) <= $::spare_reach} {
          set sum [expr {$sum + $arrival}]
          incr count
        }
      }
      if {$count == 0} {
        spare_fault reach "[$inst getName] has no register of its clock within the reach"
        continue
      }
      set offset [expr {[clock_arrival $pin slow] - $sum / $count}]
      set low [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
    }
    puts [format "spares: spare flop clocks from %+.1f to %+.1f ps against the mean of the registers within reach" \
      $low $high]
  }

  # Write the table, lower-left corners in um
  if {$table ne ""} {
    file mkdir [file dirname $table]
    set out [open $table w]
    puts $out "# generated by checks/spares.tcl from $database"
    puts $out "name\tmaster\tgroup\tx\ty\tuse"
    foreach name $names {
      set inst [$block findInst $name]
      set box [$inst getBBox]
      set group [lindex [regexp -inline "^(${prefix}_\\d+)_" $name] 1]
      set use [expr {[dict exists $uses $name] ? [lindex [dict get $uses $name] 0] : "spare"}]
      puts $out [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $name [[$inst getMaster] getName] $group \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $use]
    }
    close $out
    puts "spares: wrote $table"
  }

  # Print the summary
  set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
  puts [format "spares: %d groups, %d cells, %.2f um2 of spares (%.3f %% of the %.1f um2 core)" \
    [dict size $groups] [llength $spares] $area [expr {100.0 * $area / $core_area}] $core_area]
  puts [format "spares: %d registers checked, farthest %s at %.1f um from a group, reach %.1f um" \
    $registers $farthest_name $farthest $::spare_reach]
  puts [format "spares: leakage %.4f uW at the loaded libraries" [expr {$leakage * 1e6}]]
  puts "spares: [dict size $uses] used by the patch, [expr {[llength $spares] - [dict size $uses]}] still spare"
  return $::spare_faults
}

# Print the faults, a few of each kind, then the PASS or FAIL line
proc spare_verdict {faults} {
  if {[llength $faults] == 0} {
    puts "spares: PASS"
    return 1
  }
  set kinds [dict create]
  foreach fault $faults {
    dict lappend kinds [lindex $fault 0] [lindex $fault 1]
  }
  set counts {}
  dict for {kind texts} $kinds {
    foreach text [lrange $texts 0 19] {
      puts "spares: fault, $kind: $text"
    }
    if {[llength $texts] > 20} {
      puts "spares: fault, $kind: [expr {[llength $texts] - 20}] more"
    }
    lappend counts "$kind [llength $texts]"
  }
  if {[llength $faults] <= 3} {
    set named [join [lmap fault $faults {join $fault ": "}] "; "]
  } else {
    set named [join $counts ", "]
  }
  puts "spares: FAIL, [llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}] ($named)"
  return 0
}

# End a bad-input case: exit 0 only if the check reported a fault of the
# given kind whose text begins with the given words
proc spare_expect {faults kind words} {
  spare_verdict $faults
  foreach fault $faults {
    if {[lindex $fault 0] eq $kind && [string first $words [lindex $fault 1]] == 0} {
      puts "spares case: the check failed, as it must: $kind: [lindex $fault 1]"
      exit 0
    }
  }
  puts "spares case: the check did not report $kind: $words"
  exit 1
}

# Name the database from the checkout's root
proc spare_source_name {path} {
  set root "[pwd]/"
  if {[string first $root $path] == 0} {
    return [string range $path [string length $root] end]
  }
  return $path
}

# Run on the database and table that the environment names. The bad-input
# cases source the procedures alone.
if {![info exists spares_procedures_only]} {
  if {![info exists ::env(SPARES_DB)] || ![info exists ::env(SPARES_TABLE)]} {
    puts "spares: FAIL, SPARES_DB and SPARES_TABLE must name the database and the table"
    exit 1
  }
  set database $::env(SPARES_DB)
  if {![file isfile $database]} {
    puts "spares: FAIL, no database $database"
    exit 1
  }
  if {[catch {
    puts "spares: reading $database"
    set ::clock_tree_built 1
    read_db $database
    read_corners {slow}
    read_constraints
    set_propagated_clock [all_clocks]
    set parasitics [file rootname $database].spef
    if {![file isfile $parasitics]} {
      error "no parasitics $parasitics"
    }
    read_spef -corner slow $parasitics
    set spare_timing 1
    set uses [dict create]
    if {[info exists ::env(SPARES_PATCH)] && $::env(SPARES_PATCH) ne ""} {
      set uses [spare_patch_uses $::env(SPARES_PATCH)]
      puts "spares: [dict size $uses] spares used by $::env(SPARES_PATCH)"
    }
    set faults [check_spares [spare_source_name $database] $::env(SPARES_TABLE) $uses]
  } message]} {
    puts "spares: FAIL, the check stopped: $message"
    exit 1
  }
  if {![spare_verdict $faults]} {
    exit 1
  }
}
