# VIEWS=FOLDER CORNER=SS|FF TIMING=block|views|model openroad -threads 4 -no_init -exit scripts/view_terms.tcl, from the repository root

set views $::env(VIEWS)
set corner $::env(CORNER)
set timing $::env(TIMING)
set kit [expr {[info exists ::env(KIT)] ? $::env(KIT) : "build/kit/asap7"}]

# each port is the integration check's worst at that corner, with the register behind the view's
# figure. an output's arc is its latest arrival, which at the ready and valid outputs comes from
# the reset synchronizer, so hold takes that register too. the last four rows are the block's own
# earliest registers at the ready outputs.
dict set paths SS {
  setup ref_tvalid     u_ref_skid.g_entry[1].u_gate.u_icg/ENA
  setup cand_valid     u_cand_skid.g_entry[1].u_gate.u_icg_clone1/ENA
  setup tmpl_valid     u_tmpl_skid.g_entry[0].u_gate.u_icg_clone1/ENA
  setup syn_valid      u_selector.u_gate_control.u_icg/ENA
  setup blend_ready    u_gate_blend_head.u_icg_clone5/ENA
  setup csr_araddr[2]  csr_rdata[26]_reg/D
  setup ref_tready     core_rst_async_n_reg/CLK
  setup cand_ready     core_rst_async_n_reg/CLK
  setup tmpl_ready     core_rst_async_n_reg/CLK
  setup syn_ready      core_rst_async_n_reg/CLK
  setup blend_valid    core_rst_async_n_reg/CLK
  setup csr_rvalid     ctl_rst_async_n_reg/CLK
  hold  ref_tdata[97]  u_ref_skid.entry[226]_reg/D
  hold  cand_data[33]  u_cand_skid.entry[81]_reg/D
  hold  tmpl_data[49]  u_tmpl_skid.entry[49]_reg/D
  hold  syn_data[9]    rank_lookup_index[3]_reg/D
  hold  blend_ready    blend_tail_valid_reg/D
  hold  csr_wstrb[0]   u_csr.u_gate_ctrl.u_icg/ENA
  hold  ref_tready     core_rst_async_n_reg/CLK
  hold  cand_ready     core_rst_async_n_reg/CLK
  hold  tmpl_ready     core_rst_async_n_reg/CLK
  hold  syn_ready      core_rst_async_n_reg/CLK
  hold  blend_data[33] blend_data[33]_reg/CLK
  hold  csr_bresp[1]   csr_bresp[1]_reg/CLK
  hold  ref_tready     ref_ready_q_reg/CLK
  hold  cand_ready     cand_ready_q_reg/CLK
  hold  tmpl_ready     tmpl_ready_q_reg/CLK
  hold  syn_ready      syn_ready_q_reg/CLK
}
dict set paths FF {
  setup ref_tvalid     u_ref_skid.g_entry[1].u_gate.u_icg/ENA
  setup cand_valid     u_cand_skid.g_entry[1].u_gate.u_icg_clone1/ENA
  setup tmpl_valid     u_tmpl_skid.g_entry[0].u_gate.u_icg_clone1/ENA
  setup syn_valid      u_selector.u_gate_control.u_icg/ENA
  setup blend_ready    u_gate_blend_head.u_icg_clone9/ENA
  setup csr_araddr[2]  csr_rdata[26]_reg/D
  setup ref_tready     core_rst_async_n_reg/CLK
  setup cand_ready     core_rst_async_n_reg/CLK
  setup tmpl_ready     core_rst_async_n_reg/CLK
  setup syn_ready      core_rst_async_n_reg/CLK
  setup blend_valid    core_rst_async_n_reg/CLK
  setup csr_rvalid     ctl_rst_async_n_reg/CLK
  hold  ref_tdata[125] u_ref_skid.entry[125]_reg/D
  hold  cand_data[34]  u_cand_skid.entry[34]_reg/D
  hold  tmpl_data[54]  u_tmpl_skid.entry[54]_reg/D
  hold  syn_data[1]    u_selector.syntax[1]_reg/D
  hold  blend_ready    blend_tail_valid_reg/D
  hold  csr_awvalid    csr_bvalid_q_reg/D
  hold  ref_tready     core_rst_async_n_reg/CLK
  hold  cand_ready     core_rst_async_n_reg/CLK
  hold  tmpl_ready     core_rst_async_n_reg/CLK
  hold  syn_ready      core_rst_async_n_reg/CLK
  hold  blend_data[33] blend_data[33]_reg/CLK
  hold  csr_bresp[1]   csr_bresp[1]_reg/CLK
  hold  ref_tready     ref_ready_q_reg/CLK
  hold  cand_ready     cand_ready_q_reg/CLK
  hold  tmpl_ready     tmpl_ready_q_reg/CLK
  hold  syn_ready      syn_ready_q_reg/CLK
}
set paths [dict get $paths $corner]

proc show_path {check from to} {
  report_checks -from $from -to $to -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
    -format full_clock_expanded -fields {slew cap input_pins} -digits 2
}

# cell views of one corner
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $kit/lib/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz] {
      read_liberty $lib
    }
  }
  read_liberty $kit/lib/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}

# views as release 1.1's integration check timed them, with each port delay moved by the view's
# latest insertion instead of the reference pin
if {$timing eq "views"} {
  read_lef $views/gpmr.lef
  set model $views/gpmr_$corner.lib
  read_liberty $model

  # top with the block's ports
  set widths {}
  set directions {}
  foreach mterm [[[ord::get_db] findMaster gpmr] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set index -1
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    dict set directions $name [string tolower [$mterm getIoType]]
    dict set widths $name [expr {max($index, [dict exists $widths $name] ? [dict get $widths $name] : -1)}]
  }
  set declarations {}
  set connections {}
  dict for {name high} $widths {
    set range [expr {$high < 0 ? "" : "\[$high:0\] "}]
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections ".$name\($name\)"
  }
  set channel [file tempfile top_verilog .v]
  puts $channel "module gpmr_top ([join [dict keys $widths] {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  gpmr u_gpmr ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $top_verilog
  link_design gpmr_top
  file delete $top_verilog

  # latest insertion of each clock in the view
  set channel [open $model]
  set text [read $channel]
  close $channel
  foreach clock {clk ctl_clk} {
    set pin [string range $text [string first "pin(\"$clock\")" $text] end]
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $pin -> late
    dict set insertion $clock $late
    puts [format "view_terms: %s latest insertion in the view at %s %.2f" $clock $corner $late]
  }

  set channel [open $views/gpmr_func.sdc]
  set lines [split [string map [list "\\\n" " "] [read $channel]] "\n"]
  close $channel
  set clock_ports {}
  foreach line $lines {
    if {[regexp {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} \
           $line -> command kind delay clock middle rest]} {
      set shift [expr {($kind eq "input" ? 1 : -1) * [dict get $insertion $clock]}]
      set line "$command [expr {$delay + $shift}] -clock \[get_clocks {$clock}\]$middle$rest"
    }
    if {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]$} $line -> port]} {
      lappend clock_ports $port
    }
    if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
      continue
    }
    if {[regexp {^(create_clock|set_clock_uncertainty|set_case_analysis|set_(input|output)_delay|set_load|set_driving_cell|set_max_delay|set_false_path)\M} $line]} {
      eval $line
    }
  }
  set_propagated_clock [all_clocks]

  set done {}
  foreach {check port pin} $paths {
    if {"$check $port" in $done} {
      continue
    }
    lappend done "$check $port"
    puts "view_terms: $corner $check $port, views"
    if {[get_property [get_ports $port] direction] eq "input"} {
      show_path $check [get_ports $port] [get_pins u_gpmr/$port]
    } else {
      show_path $check [get_pins u_gpmr/[expr {[string match csr_* $port] ? "ctl_clk" : "clk"}]] [get_ports $port]
    }
  }
  exit
}

# block alone, from the hand-off netlist and parasitics
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeram_32x46} {
  read_lef $kit/lef/$macro.lef
  read_liberty $kit/lib/$macro.lib
}
read_verilog $views/gpmr.v
link_design gpmr
read_spef $views/gpmr.spef

proc ends {port pin} {
  if {[get_property [get_ports $port] direction] eq "input"} {
    return [list [get_ports $port] [get_pins $pin]]
  }
  return [list [get_pins $pin] [get_ports $port]]
}

if {$timing eq "block"} {
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  foreach clock {clk ctl_clk} {
    puts "view_terms: $clock reference pin [lindex [split [lindex [array names ::clock_arrival::chosen $clock,*] 0] ,] 1]"
  }
  foreach {check port pin} $paths {
    puts "view_terms: $corner $check $port $pin, block"
    show_path $check {*}[ends $port $pin]
  }

  # slack without derates
  unset_timing_derate
  foreach {check port pin} $paths {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    lassign [ends $port $pin] from to
    set end [find_timing_paths -from $from -to $to -path_delay $side]
    puts [format "view_terms: %s %s %s %s, block without derates, slack %.2f" $corner $check $port $pin [get_property $end slack]]
  }
}

# the setting the model was written in, with every port delay 0 and no derate, uncertainty,
# driving cell or load. a check value of the view is then the period less the setup slack, or the
# negated hold slack, of its register.
if {$timing eq "model"} {
  set channel [open $views/gpmr_func.sdc]
  foreach line [split [string map [list "\\\n" " "] [read $channel]] "\n"] {
    if {[regexp {^(create_clock|set_propagated_clock|set_case_analysis)\M} $line]} {
      eval $line
    }
  }
  close $channel
  set channel [open $views/gpmr_$corner.lib]
  set model [read $channel]
  close $channel

  foreach {check port pin} $paths {
    set clock [expr {[string match csr_* $port] ? "ctl_clk" : "clk"}]
    set period [get_property [get_clocks $clock] period]
    set input [expr {[get_property [get_ports $port] direction] eq "input"}]
    if {$input} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
    # an output's arc holds its latest arrival, for hold as well
    set side [expr {$check eq "setup" || !$input ? "setup" : "hold"}]
    puts "view_terms: $corner $check $port $pin, model setting"
    lassign [ends $port $pin] from to
    show_path $side $from $to
    set slack [get_property [find_timing_paths -from $from -to $to -path_delay [expr {$side eq "setup" ? "max" : "min"}]] slack]
    if {!$input} {
      puts [format "view_terms: %s %s %s %s, latest arrival %.2f" $corner $check $port $pin [expr {$period - $slack}]]
      continue
    }

    # the view's value for this port, rise and fall
    set text [string range $model [string first "pin(\"$port\")" $model] end]
    set text [string range $text 0 [string first "pin(" $text 4]]
    set rise NaN
    set fall NaN
    set pattern "timing_type : ${check}_rising;"
    append pattern {\s*rise_constraint\(scalar\)\s*\S\s*values\("([-0-9.]+)"\);\s*\S\s*fall_constraint\(scalar\)\s*\S\s*values\("([-0-9.]+)"}
    regexp $pattern $text -> rise fall
    set margin [expr {$check eq "setup" ? $period - $slack : -$slack}]
    puts [format "view_terms: %s %s %s, margin %.2f, view %.2f rise %.2f fall" $corner $check $port $margin $rise $fall]
  }
}
