read_db $::env(DATABASE)
set block [ord::get_db_block]

# FAULT
# A test case of a check may patch this copy before it is written.
if {[info exists ::env(PATCH)]} {
    source $::env(PATCH)
}

# PHYSICAL CELLS
# Taps, fill and decap have no function, so they are dropped from this copy in memory before it is written.
set dropped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
        odb::dbInst_destroy $inst
        incr dropped
    }
}
puts "physical cells left out: $dropped"

# NAME CLASHES
# Verilog has one name space for nets and instances in a module. An instance that shares its name with a net is
# renamed in this copy, and the clash is printed so that it can be mended where the name is made.
set clashes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        $inst rename "${name}_cell"
        lappend clashes $name
    }
}
if {[llength $clashes]} {
    puts "note: [llength $clashes] instances renamed NAME_cell, since a net has their name: [lrange [lsort -dictionary $clashes] 0 4] ..."
}

write_verilog $::env(NETLIST)
