# Clock gates hung from the root clocks

# Synthesis infers a gate for each register enable inside a unit, below the
# unit's root gate, so those registers sat two gates and two trees deep and
# the tree builder padded every other branch to that depth. Each such gate is
# moved to the root clock here, with its enable ANDed with the root gate's.
# Both latches sample at the same rising edge, so the registers see the same
# clock edges, and the root enable still closes them in idle.
set block [ord::get_db_block]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]

proc caltrg_gate_driver { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" } {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" } {
    lappend gates $inst
  }
}

# A gate below a gate below the root takes both enables, so the loop runs
# until no gate is driven by another.
set moved 0
set changed 1
while { $changed } {
  set changed 0
  foreach inst $gates {
    set parent [caltrg_gate_driver $inst]
    if { $parent eq "NULL" } {
      continue
    }
    set name [$inst getName]
    set enable [odb::dbNet_create $block "${name}_root_enable"]
    set and_gate [odb::dbInst_create $block $and_master "${name}_enable_and"]
    [$and_gate findITerm A] connect [[$parent findITerm GATE] getNet]
    [$and_gate findITerm B] connect [[$inst findITerm GATE] getNet]
    [$and_gate findITerm X] connect $enable
    [$inst findITerm GATE] disconnect
    [$inst findITerm GATE] connect $enable
    set root_clock [[$parent findITerm CLK] getNet]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $root_clock
    incr moved
    set changed 1
  }
}
puts "Clock gates moved to the root clock: $moved"
