# ==============================================================================
# scan.tcl : scan twins for every flop, clock gates opened by scan_en
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage 2_5_pdn
set_layout_rules

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------
# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive, which keeps
# D, CLK and QN and adds SE and SI. The reset synchronizers' set/reset flops
# have no scan twin and stay as they are. SI stays open until the chains are
# stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_L)$} $name -> edge size suffix]} continue
  set twin [$db findMaster SDF${edge}x${size}_$suffix]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# Synthesis ties the test enable of the gates it infers low. In shift every
# gate has to pass the clock, so those pins move to scan_en.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || [$net getName] eq "scan_en"} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
}
puts "scan: $opened clock gates opened by scan_en"

# Tie cells left with no load go.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

global_connect

save_stage 2_6_scan
