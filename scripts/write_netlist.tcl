# Usage: ODB=design.odb NETLIST=out.v openroad -exit -no_init scripts/write_netlist.tcl

read_db $::env(ODB)
set block [ord::get_db_block]

# physical-only cells carry no signal and have no simulation model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if { [string match "*SPACER" $type] || [string match "*ANTENNA*" $type] || $type == "COVER" } {
      lappend physical [$master getName]
    }
  }
}

# Verilator takes no net that shares its name with an instance. Only the
# instance names have to match the database, so such nets are renamed.
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    $net rename ${name}_net
  }
}

# The SAIF reader takes names of letters, digits and _$[]. alone, while
# Yosys names a function's result after its source line
# (booth_term$func$/.../fwp_filter.v:213$1461.$result). Such nets are
# renamed too, since the activity is read at the cell pins.
set serial 0
foreach net [$block getNets] {
  if { [llength [$net getBTerms]] > 0 } {
    continue
  }
  if { ![regexp {^[A-Za-z_][A-Za-z0-9_$\[\].]*$} [string map {\\ {}} [$net getName]]] } {
    while { [$block findNet renamed_[incr serial]] != "NULL" } {}
    $net rename renamed_$serial
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
