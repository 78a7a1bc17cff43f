# Rev B kept clock wires

# Read a wire into a list of operations
proc wire_operations {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set operations {}
  set opcode [$decoder next]
  while {$opcode != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode {
      0 - 1 - 2 - 3 {
        # Path, junction, short or virtual wire, with the rule that follows it
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        set junction [expr {$opcode == 0 ? "" : [$decoder getJunctionValue]}]
        set rule ""
        if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
          $decoder next
          set rule [$decoder getRule]
        }
        lappend operations [list $opcode $layer $type $junction $rule]
      }
      4 {
        lappend operations [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      }
      5 {
        lappend operations [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      }
      6 {
        lappend operations [list via [$decoder getJunctionId] [$decoder getVia]]
      }
      7 {
        lappend operations [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
      }
      8 {
        # The decoder's rectangle takes output arguments, which the Tcl
        # binding cannot pass, so the four offsets are read from the wire.
        set index [$decoder getJunctionId]
        lappend operations [list rect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
          [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      }
      9 {
        lappend operations [list iterm [$decoder getITerm]]
      }
      10 {
        lappend operations [list bterm [$decoder getBTerm]]
      }
      default {
        utl::error FLW 95 "The wire of [[$wire getNet] getName] has opcode $opcode, which is not read here."
      }
    }
    set opcode [$decoder next]
  }
  return $operations
}

# Write a wire again from its operations with one wire type
proc write_wire_operations {wire operations type} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions [dict create]
  foreach operation $operations {
    switch [lindex $operation 0] {
      0 - 1 - 2 - 3 {
        lassign $operation kind layer old_type junction rule
        set rule_args [expr {$rule eq "" ? {} : [list $rule]}]
        switch $kind {
          0 {
            $encoder newPath $layer $type {*}$rule_args
          }
          1 {
            $encoder newPath [dict get $junctions $junction] $type {*}$rule_args
          }
          2 {
            $encoder newPathShort [dict get $junctions $junction] $layer $type {*}$rule_args
          }
          3 {
            $encoder newPathVirtualWire [dict get $junctions $junction] $layer $type {*}$rule_args
          }
        }
      }
      point {
        dict set junctions [lindex $operation 1] [$encoder addPoint {*}[lrange $operation 2 3]]
      }
      point_ext {
        dict set junctions [lindex $operation 1] [$encoder addPoint {*}[lrange $operation 2 4]]
      }
      via {
        dict set junctions [lindex $operation 1] [$encoder addVia [lindex $operation 2]]
      }
      tech_via {
        dict set junctions [lindex $operation 1] [$encoder addTechVia [lindex $operation 2]]
      }
      rect {
        $encoder addRect {*}[lrange $operation 1 4]
      }
      iterm {
        $encoder addITerm [lindex $operation 1]
      }
      bterm {
        $encoder addBTerm [lindex $operation 1]
      }
    }
  }
  $encoder end
}

# Raw opcodes and data of a wire
proc wire_data {wire} {
  set data {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

# Clock nets with a wire, and each one's pins, wire data and operations
proc clock_wire_table {block} {
  set table [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    set wire [$net getWire]
    dict set table [$net getName] [list $net $pins [wire_data $wire] [wire_operations $wire]]
  }
  return $table
}

# Operations of a table entry with one wire type
proc typed_operations {entry type} {
  return [lmap operation [lindex $entry 3] {
    expr {[string is integer -strict [lindex $operation 0]] ? [lreplace $operation 2 2 $type] : $operation}
  }]
}

# Give the wires of a table's nets one type, and stop if a wire reads back
# other than before apart from its type
proc set_clock_wire_type {table type} {
  set changed [changed_clock_wires $table [expr {$type eq "FIXED" ? "ROUTED" : "FIXED"}]]
  if {[llength $changed] > 0} {
    utl::error FLW 96 "[llength $changed] clock wires differ from their own before their type is set to $type: [lrange $changed 0 9]"
  }
  dict for {name entry} $table {
    set wire [[lindex $entry 0] getWire]
    write_wire_operations $wire [lindex $entry 3] $type
  }
  set changed [changed_clock_wires $table $type]
  if {[llength $changed] > 0} {
    utl::error FLW 96 "[llength $changed] clock wires changed when their type was set to $type: [lrange $changed 0 9]"
  }
  puts "revb_wires: [dict size $table] clock nets set to $type"
}

# Names of the table's clock nets whose wire is gone or differs from its own
# with the given type
proc changed_clock_wires {table type} {
  set changed {}
  dict for {name entry} $table {
    set wire [[lindex $entry 0] getWire]
    if {$wire eq "NULL" || [wire_shapes [wire_operations $wire]] ne [wire_shapes [typed_operations $entry $type]]} {
      lappend changed $name
    }
  }
  return $changed
}

# Write back, as fixed wires, the clock wires that a router step changed,
# and return how many
proc restore_clock_wires {label table} {
  set changed [changed_clock_wires $table FIXED]
  foreach name $changed {
    set entry [dict get $table $name]
    set net [lindex $entry 0]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      set wire [odb::dbWire_create $net]
    }
    write_wire_operations $wire [typed_operations $entry FIXED] FIXED
  }
  puts "$label: [llength $changed] clock wires changed and written back[expr {[llength $changed] > 0 ? ": [lrange $changed 0 9]" : ""}]"
  return [llength $changed]
}

# Operations without their junction numbers, which the encoder may renumber
proc wire_shapes {operations} {
  return [lmap operation $operations {
    if {[lindex $operation 0] in {point point_ext via tech_via}} {
      lreplace $operation 1 1
    } elseif {[string is integer -strict [lindex $operation 0]]} {
      lreplace $operation 3 3
    } else {
      set operation
    }
  }]
}

# Stop unless every clock net keeps its pins and exactly its wire
proc check_clock_wires {label table block} {
  set faults {}
  dict for {name entry} $table {
    lassign $entry net pins data
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      lappend faults "$name has lost its wire"
      continue
    }
    set now [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    if {$now ne $pins} {
      lappend faults "$name has other pins"
    } elseif {[wire_data [$net getWire]] ne $data} {
      lappend faults "$name has another wire"
    }
  }
  if {[llength $faults] > 0} {
    utl::error FLW 97 "$label: [llength $faults] clock nets changed under the route:\n[join [lrange $faults 0 19] "\n"]"
  }
  puts "$label: [dict size $table] clock nets keep their pins and wires"
}
