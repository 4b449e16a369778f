# Metal-only patch, its connections

source $::env(FLOW_DIR)/common/load.tcl
set ::clock_tree_built 1
set patch_file $::env(ECO_PATCH)
set base_db $::env(ECO_BASE)

puts "metal: reading $base_db"
read_db $base_db
set block [ord::get_db_block]
file mkdir $reports

# Hold the database to the base's DEF, whose digest the base check knows:
# written again, it must equal that file byte for byte
write_def $build/1_base.def
set written [lindex [exec sha256sum $build/1_base.def] 0]
set checked [lindex [exec sha256sum $::env(ECO_BASE_DEF)] 0]
file delete $build/1_base.def
if {$written ne $checked} {
  error "metal: $base_db does not write $::env(ECO_BASE_DEF) again"
}
puts "metal: $base_db writes $::env(ECO_BASE_DEF) again, byte for byte"

# Read the patch
set spares {}
set moves {}
set registers {}
set in [open $patch_file]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 4} {
    error "metal: line of $patch_file without four columns: $line"
  }
  lassign $fields kind name connections function
  switch $kind {
    spare {lappend spares [list $name $connections $function]}
    move {lappend moves [list $name $connections $function]}
    register {lappend registers $name}
    default {error "metal: unknown line kind $kind in $patch_file"}
  }
}
close $in
puts "metal: [llength $spares] spares and [llength $moves] moved pins in $patch_file"

# Each register that the patch names must be one of its spare flops
foreach name $registers {
  if {[lsearch -index 0 $spares $name] < 0} {
    error "metal: $patch_file names $name as a register but gives it no function"
  }
}

proc find_iterm {path} {
  set slash [string last / $path]
  set inst [$::block findInst [string range $path 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "metal: no instance [string range $path 0 [expr {$slash - 1}]] in the routed top"
  }
  set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "metal: no pin $path in the routed top"
  }
  return $iterm
}

# Resolve every net of the routed top before anything changes, so that a
# moved pin's old net feeds the spare that reads it
set base_nets [dict create]
foreach entry [concat $spares $moves] {
  foreach connection [lindex $entry 1] {
    set target [lindex [split $connection =] 1]
    if {[string index $target 0] eq "@"} {
      set net [[find_iterm [string range $target 1 end]] getNet]
      if {$net eq "NULL"} {
        error "metal: $target has no net in the routed top"
      }
      dict set base_nets $target $net
    }
  }
}

proc patch_net {target} {
  if {[dict exists $::base_nets $target]} {
    return [dict get $::base_nets $target]
  }
  set net [$::block findNet $target]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $target]
    lappend ::new_nets $target
  } elseif {[lsearch -exact $::new_nets $target] < 0} {
    error "metal: the patch's net $target is already a net of the routed top"
  }
  return $net
}

# Nets whose pins change: the spares' low ties, the moved pins' old nets,
# and the nets of the patch
set new_nets {}
set released_nets [dict create]
set tapped_nets [dict create]

# Wire each spare, which gives up its tie on every pin that the patch lists
foreach entry $spares {
  lassign $entry name connections function
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no spare $name in the routed top"
  }
  if {![string match "${spare_prefix}_*" $name]} {
    error "metal: $name is not a spare"
  }
  $inst setDoNotTouch 0
  foreach connection $connections {
    lassign [split $connection =] pin target
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal: $name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {![string match "${spare_prefix}_*_low" [$old getName]]} {
        error "metal: $name/$pin is on [$old getName], not on its group's low tie"
      }
      $old setDoNotTouch 0
      dict set released_nets [$old getName] 1
      $iterm disconnect
    }
    set net [patch_net $target]
    if {[dict exists $base_nets $target]} {
      dict lappend tapped_nets [$net getName] "$name/$pin"
    }
    $iterm connect $net
  }
  $inst setDoNotTouch 1
  puts "metal: $name takes \"$function\""
}

# Move the pins of the routed top onto the patch's nets
foreach entry $moves {
  lassign $entry path target function
  set iterm [find_iterm $path]
  set old [$iterm getNet]
  dict set released_nets [$old getName] 1
  $iterm disconnect
  $iterm connect [patch_net $target]
  puts "metal: $path moves from [$old getName] to $target"
}

# A net that lost a pin is routed anew, since its old wire still reaches
# that pin. A net that only gained pins keeps its wire, and the router
# adds the branch.
foreach name [dict keys $released_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict unset tapped_nets $name
}
set routed [concat $new_nets [dict keys $released_nets]]
puts "metal: [llength $new_nets] new nets, [dict size $released_nets] nets routed anew,\
  [dict size $tapped_nets] nets that gain a branch"

# Write the patched layout, the nets that the router takes anew, and the
# nets that gain a branch with their new pins
save_stage 1_patched
write_def $build/1_patched.def
set out [open $build/1_patched.routed w]
foreach name $routed {
  puts $out $name
}
close $out
set out [open $build/1_patched.branches w]
dict for {name pins} $tapped_nets {
  puts $out "$name [join $pins]"
}
close $out
