set views $::env(VIEWS)
set work $::env(WORK)
read_db $::env(DATABASE)
set block [ord::get_db_block]

# FACTS OF THE DATABASE
# The other read-backs compare against these: the die, the instances with and without physical cells, and the
# signal ports with their directions.
set die [$block getDieArea]
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match DECAP* [$master getName]]} {
        incr physical
    }
}
set facts [open $work/database.txt w]
puts $facts "die_um [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]"
puts $facts "instances [llength [$block getInsts]]"
puts $facts "physical $physical"
close $facts
set ports [open $work/ports.txt w]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    puts $ports "[$bterm getName] [string tolower [$bterm getIoType]]"
}
close $ports

# READ BACK
if {[catch {read_lef -library $views/mmse_solver.lef} message]} {
    puts "LEF FAIL: read_lef stopped: $message"
    exit 1
}
set master [[ord::get_db] findMaster mmse_solver]
if {$master eq "NULL"} {
    puts "LEF FAIL: no macro mmse_solver in $views/mmse_solver.lef"
    exit 1
}
set misses {}

# OUTLINE
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend misses "size [$master getWidth] x [$master getHeight] against the die [$die dx] x [$die dy]"
}

# PINS
# Each port of the database must be a pin of the same direction and use, with the same shapes on the same layers.
proc shapes_of_bterm {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}
proc shapes_of_mterm {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}
set checked 0
set layers [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend misses "no pin $name"
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
        lappend misses "pin $name is [$mterm getIoType] [$mterm getSigType],\
 the port [$bterm getIoType] [$bterm getSigType]"
    }
    set expected [shapes_of_bterm $bterm]
    if {[shapes_of_mterm $mterm] ne $expected} {
        lappend misses "pin $name has other shapes than the port"
    }
    foreach shape $expected {
        dict incr layers "[$bterm getSigType] [lindex $shape 0]"
    }
    incr checked
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
    lappend misses "[llength [$master getMTerms]] pins for [llength [$block getBTerms]] ports"
}

# OBSTRUCTIONS
# Every layer that carries the block's wires, signal or supply, must be obstructed.
set used [dict create]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWirePathItr]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia]} {
                    dict set used [[$shape getTechLayer] getName] 1
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set used [[$box getTechLayer] getName] 1
            }
        }
    }
}
set obstructed {}
foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
}
foreach layer [lsort [dict keys $used]] {
    if {$layer ni $obstructed} {
        lappend misses "layer $layer carries wires but has no obstruction"
    }
}

set shapes [lmap key [lsort [dict keys $layers]] {format "%s %d" $key [dict get $layers $key]}]
set summary [format "%.1f x %.1f um, %d pins matched (%s shapes), obstructions on %s" \
                 [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] $checked [join $shapes {, }] \
                 [join [lsort -unique $obstructed] { }]]
if {[llength $misses]} {
    foreach miss [lrange $misses 0 19] {
        puts "MISS $miss"
    }
    puts "LEF FAIL: [llength $misses] differences; $summary"
    exit 1
}
puts "LEF PASS: $summary"
