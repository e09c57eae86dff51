# MACRO EDGE BLOCKAGES
# The SRAM abstracts obstruct M1 to M3 over the whole macro. Along the macro rows' band-side edges the detailed router
# has run signal wires on M2 one spacing under the edge and jogged them on M3 into the obstruction's spacing: the last
# marker of runs/11, of both ECO routes of runs/12 and of runs/15's route stood at the same corner of
# weight_store/macro[9]. A thin routing blockage on M2 and M3 along those edges, inside the tapcell halo where no cell
# stands, keeps wires 0.144 um (four M2 tracks) off the edge. The pins sit on M4 at the macros' west and east edges,
# which keep no blockage. Blockages are routing-only: they reach neither the GDS nor the netlist.
proc macro_edge_blockages {block} {
    set dbu [$block getDbUnitsPerMicron]
    set depth [expr {round(0.144 * $dbu)}]
    set tech [[$block getDb] getTech]
    set die [$block getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set existing {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        lappend existing [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set strips {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        # Macros above the band face it with their bottom edge, macros below with their top edge.
        if {[$box yMin] > $middle} {
            lappend strips [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
        } else {
            lappend strips [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
        }
    }
    set count 0
    foreach strip $strips {
        foreach layer {M2 M3} {
            if {[lsearch -exact $existing [list $layer {*}$strip]] >= 0} continue
            odb::dbObstruction_create $block [$tech findLayer $layer] {*}$strip
            incr count
        }
    }
    puts "macro edge blockages: $count added on M2 and M3 along [llength $strips] band-side macro edges"
    return $strips
}

# Signal nets with a wire shape for which the command prefix match, called with the shape's box, returns true.
proc nets_with_shape {block match} {
    set found {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        set hit 0
        while {!$hit && [$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                if {[{*}$match [$shape cget -shape]]} {
                    set hit 1
                    break
                }
            }
        }
        if {$hit} {
            lappend found [$net getName]
        }
    }
    return $found
}

# Signal nets with a wire on M2 or M3 inside one of the strips lose their wires, to be routed again.
proc in_strips {strips box} {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni {M2 M3}} {
        return 0
    }
    foreach strip $strips {
        lassign $strip x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return 1
        }
    }
    return 0
}

proc nets_in_strips {block strips} {
    return [nets_with_shape $block [list in_strips $strips]]
}

# The blockages come off once the route has ended, so that the final database, its views and sign-off's routing
# check hold only the macros' own obstructions. A wire that the router left one spacing off a blockage's edge stands
# 0.144 um further from the macro: on runs/16's ECO route the last marker was such a spacing, to the blockage under
# weight_store/macro[9].
proc remove_macro_edge_blockages {block strips} {
    set count 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ni {M2 M3}} continue
        if {[lsearch -exact $strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] < 0} continue
        odb::dbObstruction_destroy $obstruction
        incr count
    }
    puts "macro edge blockages: $count removed"
    return $count
}
