set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# CHIP SELECTS
# The flops behind each macro's csb pins are forced to deselect during shift
# by their D logic, so they keep their plain masters and stay out of the chains.
set chip_selects {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![string match csb* [[$iterm getMTerm] getName]] || $net eq "NULL" } {
      continue
    }
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] && [[[$driver getInst] getMaster] isSequential] } {
        lappend chip_selects [[$driver getInst] getName]
      }
    }
  }
}
puts "Scan: [llength $chip_selects] chip-select flops kept out of the chains"

# SWAP
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if { ![$master isSequential] || [lsearch -exact $chip_selects $name] >= 0 } {
    continue
  }
  if { ![regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] -> kind] } {
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s$kind]
  if { $scan_master eq "NULL" } {
    utl::error FLW 901 "No scan twin for [$master getName] ($name)"
  }
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "Scan: $swapped flops swapped to scan flops"

# Each swap recreates a flop, and the constraints that named the old one lose
# it, so the synthesis constraints are read afresh over the swapped netlist.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
