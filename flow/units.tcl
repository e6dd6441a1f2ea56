# UNIT TABLE
# Key, legend name and colour, in legend order
set units {
  ingest    "ingest"              #ffd400
  lane0     "lane 0"              #1f5fd0
  lane1     "lane 1"              #3fa0ff
  lane2     "lane 2"              #00b3b3
  lane3     "lane 3"              #7fe0e0
  lane4     "lane 4"              #2e8b2e
  lane5     "lane 5"              #8fd46a
  lane6     "lane 6"              #7a4fc8
  lane7     "lane 7"              #c8a0ff
  update    "update"              #ff2a2a
  recon     "reconstruction"      #ff8c1a
  packer    "packer"              #ff55cc
  sequencer "sequencer"           #f5deb3
  bus_entry "event bus entry"     #a0522d
  bus_mid   "event bus mid"       #00ffff
  bus_exit  "event bus exit"      #ffc8a0
  tap       "TAP"                 #00ff7f
  bist      "BIST ctrl, collars"  #9a9a00
  pins      "macro pin registers" #ffffff
  clock     "clock tree"          #a8a8a8
  other     "other"               #585858
}

# Flops take the name of the net that they drive, so a unit's output
# registers carry the name of the net in the unit above it. These are the
# nets of regent_sfe and sfe_engine, by the unit that drives them.
set unit_nets {
  ingest {buffer_config_valid buffer_error buffer_full buffer_release buffer_set buffer_tag
    gram_wr_data gram_wr_en gram_wr_set gram_wr_macro gram_wr_addr gram_wr_half
    ref_wr_en ref_wr_pair ref_wr_addr ref_wr_data spec_wr_buffer spec_wr_data spec_wr_en
    spec_wr_addr param_wr_en param_wr_index param_wr_data spec_tready ingest_quiet}
  update {result_x result_iterations u_engine.broadcast_x u_engine.converged u_engine.m_shift}
  recon {result_ssr u_engine.residual_saturated}
  packer {packer_busy res_tdata res_tvalid res_tlast}
  sequencer {result_load result_tag u_engine.broadcast_index u_engine.chain_load
    u_engine.chain_select u_engine.chain_shift u_engine.entry_index u_engine.entry_load
    u_engine.entry_valid u_engine.gram_address u_engine.gram_read u_engine.pixel_buffer
    u_engine.pixel_set u_engine.pixel_start u_engine.result_error u_engine.result_invalid
    u_engine.spectrum_address u_engine.spectrum_read u_engine.stop u_engine.stop_valid
    u_engine.issue_valid u_engine.issue_correlate u_engine.issue_parity u_engine.issue_clear
    u_engine.issue_index u_engine.issue_address u_engine.recon_valid u_engine.recon_address}
  bus_exit {evt_out}
  tap {tdo tdo_en test_mode bist_request}
  bist {bist_done bist_hold bist_active bist_clear bist_enable march_run status_clear
    ref_op_men ref_op_wen ref_op_ren ref_op_addr ref_op_data ref_compare_en ref_compare_addr
    ref_compare_data gram_op_men gram_op_wen gram_op_ren gram_op_addr gram_op_data
    gram_compare_en gram_compare_addr gram_compare_data spec_op_men spec_op_wen spec_op_ren
    spec_op_addr spec_op_data spec_compare_en spec_compare_addr spec_compare_data}
}
foreach {unit nets} $unit_nets {
  foreach net $nets {
    set unit_of_net($net) $unit
  }
}

# Unit by instance name, or "" for a cell named by synthesis or repair
proc unit_of_name {name} {
  global unit_of_net
  set name [string map {\\ ""} $name]
  if {[regexp {^(clkbuf|clkload|delaybuf|bus_clock_delay|cts_|u_core_clock_mux\.|u_bus_clock_mux\.)} $name]} {
    return clock
  }
  # The macros' DOUT registers take the collar's name, and the write data
  # and Gram and spectrum pin registers stand in the engine or the wrapper.
  if {[regexp {^u_collar_\w+\.dout_q|^u_(gram_\w+|spec\d|ref\d)\.fn_|^u_engine\.(gram|spec|ref)_data_q} $name]} {
    return pins
  }
  # A lane's chain and bank address registers take the names of the next
  # lane's inputs, and the sequencer's issue registers those of a lane.
  if {[regexp {^u_engine\.g_lane\[(\d)\]\.u_lane\.(chain_in|recon_address_in)\[} $name -> lane]} {
    return lane[expr {$lane + 1}]
  }
  if {[regexp {^u_engine\.g_lane\[\d\]\.u_lane\.(issue_\w+|recon_valid_in)(\[|\$)} $name]} {
    return sequencer
  }
  if {[regexp {^u_engine\.g_lane\[(\d)\]\.} $name -> lane]} {
    return lane$lane
  }
  foreach {pattern unit} {
    ^u_ingest\.            ingest
    ^u_engine\.u_update\.    update
    ^u_engine\.u_recon\.     recon
    ^u_engine\.u_sequencer\. sequencer
    ^u_packer\.            packer
    ^u_event_bus\.entry_q  bus_entry
    ^u_event_bus\.mid_q    bus_mid
    ^u_event_bus\.exit_q   bus_exit
    ^u_tap\.               tap
    {^u_(bist_ctrl|march_\w+|collar_\w+)\.} bist
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  regsub {\$.*$} $name {} base
  regsub -all {\[\d+\]} $base {} base
  if {[info exists unit_of_net($base)]} {
    return $unit_of_net($base)
  }
  # Registers of the engine and the macro wrappers outside these units
  if {[regexp {^(u_engine|u_gram_\w+|u_spec\d|u_ref\d|u_core_reset_sync|u_bus_reset_sync)\.|^scan_lockup} $name]} {
    return other
  }
  return ""
}

proc physical_only {inst} {
  set type [[$inst getMaster] getType]
  return [expr {[string match CORE_SPACER* $type] || [string match CORE_WELLTAP* $type]
    || [string match ENDCAP* $type] || [[$inst getMaster] isBlock]}]
}

# Each unnamed cell joins the unit of the registers that its logic feeds: a
# backward sweep, level by level, where a cell takes the unit found most
# often among its loads. Cells that feed no register (output ports, macro
# pins) then take their drivers' unit in a forward sweep. Returns an array
# of instance to unit in the caller's variable.
proc assign_units {variable} {
  upvar 1 $variable unit
  set block [ord::get_db_block]
  set frontier {}
  foreach inst [$block getInsts] {
    if {[physical_only $inst]} {
      continue
    }
    set found [unit_of_name [$inst getName]]
    if {$found ne ""} {
      set unit($inst) $found
      lappend frontier $inst
    } else {
      set open($inst) 1
    }
  }
  set named [llength $frontier]

  foreach direction {backward forward} {
    set level_frontier $frontier
    while {[llength $level_frontier] > 0} {
      array unset votes
      foreach inst $level_frontier {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
          }
          if {$direction eq "backward"} {
            set own [$iterm isInputSignal]
            set far isOutputSignal
          } else {
            set own [$iterm isOutputSignal]
            set far isInputSignal
          }
          if {!$own} {
            continue
          }
          # A clock or reset net is met once per load, so its ends are kept.
          if {![info exists ends($far,$net)]} {
            set ends($far,$net) {}
            foreach other [$net getITerms] {
              if {[$other $far]} {
                lappend ends($far,$net) [$other getInst]
              }
            }
          }
          foreach other $ends($far,$net) {
            if {[info exists open($other)]} {
              dict incr votes($other) $unit($inst)
            }
          }
        }
      }
      set level_frontier {}
      foreach inst [array names votes] {
        set best ""
        set most 0
        dict for {candidate count} $votes($inst) {
          if {$count > $most || ($count == $most && $candidate < $best)} {
            set best $candidate
            set most $count
          }
        }
        set unit($inst) $best
        unset open($inst)
        lappend level_frontier $inst
      }
      set frontier [concat $frontier $level_frontier]
    }
  }
  set left [array size open]
  foreach inst [array names open] {
    set unit($inst) other
  }
  return [list $named [expr {[array size unit] - $named - $left}] $left]
}
