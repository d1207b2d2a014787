# Scan flop swap

# Replace every DFFHQNx<n> by the SDFHx<n> of its flavor. The scan enable
# goes to the named port's net. Each scan input takes its own flop's QN until
# the chains are stitched, so that every input is driven and shift paths exist.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  if {$enable_net eq "NULL"} {
    error "scan swap: port $enable_port has no net"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(SL|L|R)$} [$master getName] -> size flavor]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
      error "scan swap: no SDFHx${size}_ASAP7_75t_$flavor in the views"
    }

    # Record the flop's name and nets, then replace it
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {[dict get $nets QN] eq "NULL"} {
      error "scan swap: $name has no QN net"
    }
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
  }

  # Stop if any flop of another kind is left
  set others {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
      lappend others "[$inst getName] ($name)"
    }
  }
  if {[llength $others]} {
    error "scan swap: [llength $others] registers have no scan twin, such as [lrange $others 0 4]"
  }
  puts "scan swap: $swapped flops now SDFH"
  return $swapped
}
