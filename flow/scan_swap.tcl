# ============================================================================
# scan_swap.tcl
# Replaces every DFFHQN flop by its SDFH scan twin
# ============================================================================

# ASAP7 maps registers to DFFHQN once DFFHQx4 is banned. Its scan twin SDFH
# has the same QN output and two more pins, so swapMaster refuses it: each
# flop is rebuilt under its own name with the same nets, and SE joins scan_en.
# SI stays open until scan_stitch.tcl chains the flops after global placement.

set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_${flavour} for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Other sequential cells would leave registers off the chains.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    error "scan_swap: [$inst getName] is a $master_name, which has no scan twin here"
  }
}

puts "scan_swap: $swapped flops replaced by SDFH scan flops"
