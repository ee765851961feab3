# The macros' clock gates: each SRAM wrapper's clock_gate drives its macro's clock pin alone.

# {gate macro} pairs, the gate being the clock gate that drives the macro's clock pin
proc macro_gate_pairs {} {
  set block [ord::get_db_block]
  set pairs {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm clk] getNet]
    set gate ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set gate [$iterm getInst]
        }
      }
    }
    if {$gate eq ""} {
      error "macro gates: no clock gate drives [$inst getName]/clk"
    }
    lappend pairs [list $gate $inst]
  }
  return $pairs
}

# a macro gate's role, by its macro's name: the window banks first
set macro_gate_roles {
  {window banks}     {^g_window_bank}
  {template stores}  {^g_template_store}
  {edge-cost stores} {^g_edge_cost}
  {result store}     {^u_result_store}
  {candidate store}  {^u_candidate_store}
}

proc macro_gate_role {name} {
  foreach {role pattern} $::macro_gate_roles {
    if {[regexp $pattern [string map {\\ ""} $name]]} {
      return $role
    }
  }
  return ""
}

# Enable pins of the macro gates by role, for path groups: {role pins} pairs in the order above.
proc macro_enable_groups {} {
  set groups {}
  foreach {role pattern} $::macro_gate_roles {
    set pins {}
    foreach pair [macro_gate_pairs] {
      set gate [lindex $pair 0]
      if {[macro_gate_role [[lindex $pair 1] getName]] eq $role} {
        lappend pins [get_pins "[$gate getName]/ENA"]
      }
    }
    lappend groups $role $pins
  }
  return $groups
}

# a macro gate by its instance name: the clock gate inside an SRAM wrapper
proc is_macro_gate_name {name} {
  return [regexp {(^|\.)(u_sram|u_result_store|u_candidate_store)\.u_gate\.u_icg$} [string map {\\ ""} $name]]
}
