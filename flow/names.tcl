# Name helpers

# Drop the escapes that the netlist puts in hierarchical names
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Scan twin of a flip-flop master, or an empty string for any other cell
proc scan_twin {master} {
  if {[regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} $master -> prefix cell]} {
    return "${prefix}s$cell"
  }
  return ""
}

# Role of a memory instance: tx, rx, blocker or lane N, else an empty string
proc memory_role {name} {
  set name [plain_name $name]
  if {[regexp {^u_tx[./]u_mem[./]u_macro$} $name]} {
    return tx
  } elseif {[regexp {^u_sub[./]u_mem[./]u_macro$} $name]} {
    return rx
  } elseif {[regexp {^u_blk[./]u_mem[./]u_macro$} $name]} {
    return blocker
  } elseif {[regexp {^g_lane\[(\d+)\][./]u_lane[./]u_mem[./]u_macro$} $name -> index]} {
    return [list lane $index]
  }
  return ""
}
