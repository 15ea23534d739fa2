# Clock source of every register, one line each, for scripts/gated_flops.py

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Liberty marks which masters are sequential.
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}

if {[info exists ::env(CLOCK_SOURCES_ODB)]} {
  read_db $::env(CLOCK_SOURCES_ODB)
} else {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_verilog $::env(CLOCK_SOURCES_NETLIST)
  link_design $::env(CLOCK_SOURCES_TOP)
}
set block [ord::get_db_block]

proc signal_terms {master io_type} {
  set terms {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq $io_type} {
      lappend terms $mterm
    }
  }
  return $terms
}

proc is_clock_gate {master} {
  foreach mterm [signal_terms $master OUTPUT] {
    if {[$mterm getName] eq "GCLK"} {
      return 1
    }
  }
  return 0
}

# A combinational master with one input and one output is a buffer, an
# inverter or a delay cell, and the trace passes through it.
proc is_repeater {master} {
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  return [expr {[llength [signal_terms $master INPUT]] == 1 && [llength [signal_terms $master OUTPUT]] == 1}]
}

proc trace_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "open"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_clock_gate $master] && [[$driver getMTerm] getName] eq "GCLK"} {
      return "gate [$inst getName]"
    }
    if {![is_repeater $master]} {
      return "cell [$master getName] [$inst getName]"
    }
    set input [lindex [signal_terms $master INPUT] 0]
    set iterm [$inst findITerm [$input getName]]
  }
  return "deep [$iterm getName]"
}

set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [is_clock_gate $master]} {
    continue
  }
  set clock_pin "NULL"
  foreach mterm [signal_terms $master INPUT] {
    if {[$mterm getSigType] eq "CLOCK"} {
      set clock_pin [$inst findITerm [$mterm getName]]
    }
  }
  if {$clock_pin eq "NULL"} {
    puts "REGISTER\t[$inst getName]\t[$master getName]\tno clock pin"
  } else {
    puts "REGISTER\t[$inst getName]\t[$master getName]\t[trace_source $clock_pin]"
  }
  incr registers
}
puts "REGISTERS\t$registers"
