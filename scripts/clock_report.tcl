# ==============================================================================
# clock_report.tcl : clock arrival at every sink, one corner and mode
# ==============================================================================

set platform    $::env(FLOW_HOME)/platforms/asap7
set corner      $::env(CORNER)
set mode        $::env(MODE)
set db_file     $::env(CLOCK_REPORT_DB)
set spef_file   $::env(CLOCK_REPORT_SPEF)
set sdc_file    $::env(CLOCK_REPORT_SDC)
set out_file    $::env(CLOCK_REPORT_OUT)
set macro_names {fakeram_256x128 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64}
set clock_names {clk ring_clk}

proc need_file {path} {
  if {![file readable $path] || ![file size $path]} { error "clock_report: $path is missing or empty" }
  return $path
}

# ------------------------------------------------------------------------------
# Views of one corner
# ------------------------------------------------------------------------------
# SS is 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C, all LVT. The SRAMs
# have a typical view only, which serves every corner under the SDC's derates.
# One corner is loaded a session, because with several loaded the latencies
# of one corner leak into another.
if {$corner ni {SS TT FF}} { error "clock_report: CORNER must be SS, TT or FF, not '$corner'" }

read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
read_lef [need_file $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
foreach macro $macro_names {
  read_lef [need_file $platform/lef/$macro.lef]
}

foreach group {SEQ_LVT_@_nldm_220123.lib INVBUF_LVT_@_nldm_220122.lib.gz AO_LVT_@_nldm_211120.lib.gz
               OA_LVT_@_nldm_211120.lib.gz SIMPLE_LVT_@_nldm_211120.lib.gz} {
  read_liberty [need_file $platform/lib/NLDM/asap7sc7p5t_[string map [list @ $corner] $group]]
}
foreach macro $macro_names {
  read_liberty [need_file $platform/lib/NLDM/$macro.lib]
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# The SDC goes ahead of the SPEF, since a load set after the parasitics is
# timed wrongly until they are read again. ASAP7 has one RC set, so the one
# extraction serves every corner.
need_file $db_file
need_file $spef_file
need_file $sdc_file

set ::clock_tree_built 1
read_db $db_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

set block [ord::get_db_block]

foreach clock $clock_names {
  if {![llength [get_clocks -quiet $clock]]} { error "clock_report: $sdc_file defines no clock $clock" }
  if {[$block findBTerm $clock] eq "NULL"} { error "clock_report: no port $clock" }
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# The timer names instances without the database's escapes.
proc sta_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Each tree is followed from its port through buffers, inverters and clock
# gates. A register's or an SRAM's clock pin ends it, and any other load is
# an error, so that no sink goes uncounted.
set sinks {}
set sink_insts {}
set node_count 0
set idle_cells {}
set seen_nets {}
foreach clock $clock_names {
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    if {[dict exists $seen_nets [$net getName]]} { error "clock_report: $clock reaches net [$net getName] twice" }
    dict set seen_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      set name   [sta_name $inst]/$pin

      if {[[$inst getMaster] isBlock]} {
        set kind sram
      } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "CLK"} {
        set kind register
      } elseif {([regexp {^(BUF|INV|CKINV)} $master] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK")} {
        incr node_count
        set loads 0
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          lappend nets [$output getNet]
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} { incr loads }
          }
        }
        if {!$loads} { lappend idle_cells [sta_name $inst] }
        continue
      } else {
        error "clock_report: $clock reaches $name of $master, which is neither a tree cell nor a clock pin"
      }

      if {[dict exists $sinks $name]} {
        error "clock_report: $name is reached twice, by [dict get $sinks $name clock] and $clock"
      }
      dict set sinks $name [dict create clock $clock kind $kind]
      dict set sink_insts [sta_name $inst] 1
    }
  }
}

# Every register and SRAM of the block hangs on one of the trees.
set missed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {([$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]) && ![dict exists $sink_insts [sta_name $inst]]} {
    lappend missed [sta_name $inst]
  }
}
if {[llength $missed]} {
  error "clock_report: [llength $missed] registers or SRAMs on no clock tree, first [lrange $missed 0 4]"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Every driven net must be annotated. A net that reaches no pin or port and
# holds no wire is exempt, because there is nothing to extract (an idle tree
# cell, or an adder whose carry or sum output is unused).
set floating {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
    if {[$iterm isOutputSignal]} { lappend drivers [sta_name [$iterm getInst]]/[[$iterm getMTerm] getName] }
  }
  if {!$loads} {
    foreach driver $drivers { dict set floating $driver 1 }
  }
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set unannotated {}
set section ""
foreach line [split [string trim $annotation] \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    if {$section eq "partially unannotated" && $count} { error "clock_report: $count nets partly annotated from $spef_file" }
  } elseif {$section eq "unannotated" && [regexp {^\s+((\S+)/\S+)$} $line -> driver_pin driver]} {
    if {$driver ni $idle_cells && ![dict exists $floating [string map {\\ {}} $driver_pin]]} { lappend unannotated $driver }
  } else {
    error "clock_report: unparsed annotation line: $line"
  }
}
if {$section eq ""} { error "clock_report: the timer gave no annotation report" }
if {[llength $unannotated]} {
  error "clock_report: [llength $unannotated] nets not annotated from $spef_file, first driven by [lrange $unannotated 0 4]"
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
set timer_pins {}
foreach pin [get_pins */CLK] {
  dict set timer_pins [get_full_name $pin] $pin
}
foreach macro $macro_names {
  foreach pin [get_pins -of_objects [get_cells -quiet -filter "ref_name == $macro" *]] {
    dict set timer_pins [get_full_name $pin] $pin
  }
}

# Rising edge, early and late, with the SDC's derates. A sink that the
# timer gives no arrival is written as none.
proc arrival {name which} {
  if {![dict exists $::timer_pins $name]} { return none }
  set time [get_property [dict get $::timer_pins $name] arrival_${which}_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} { return none }
  format %.2f $time
}

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------
# The record appears only once every sink has been written.
file mkdir [file dirname $out_file]
file delete -force $out_file
set record [open $out_file.partial w]
puts $record "clock_report corner $corner mode $mode"
puts $record "database $db_file"
puts $record "parasitics $spef_file"
puts $record "constraints $sdc_file"
foreach clock $clock_names {
  puts $record [format "clock %s period %.1f" $clock [get_property [get_clocks $clock] period]]
}

set missing 0
foreach name [lsort -dictionary [dict keys $sinks]] {
  set early [arrival $name min]
  set late  [arrival $name max]
  if {$early eq "none" || $late eq "none"} { incr missing }
  puts $record "sink [dict get $sinks $name clock] [dict get $sinks $name kind] $early $late $name"
}
foreach name [lsort -dictionary $idle_cells] {
  puts $record "idle $name"
}
puts $record "end sinks [dict size $sinks] nodes $node_count"
close $record
file rename -force $out_file.partial $out_file

puts "clock_report: $corner $mode [dict size $sinks] sinks below $node_count tree cells ([llength $idle_cells] driving nothing), $missing without an arrival, written to $out_file"
