# SPARES
proc eco_um {value} {
    return [expr {$value / 1000.0}]
}

proc eco_iterm_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A spare is free while none of its outputs drives a load.
proc eco_free_spares {block} {
    set free [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_g\d+_(.+)_[a-z]$} [$inst getName] -> kind] || $kind eq "conb_1"} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                set used 1
            }
        }
        if {!$used} {
            dict lappend free $kind $inst
        }
    }
    return $free
}

# The pin of a tap's nets nearest to a point, other than the pins that the change takes off them.
proc eco_nearest_pin {nets point skipped} {
    set best ""
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq "NULL" || [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] in $skipped} {
                continue
            }
            set distance [eco_distance $point [eco_iterm_point $iterm]]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net $iterm]
            }
        }
    }
    return [lrange $best 1 2]
}

# The point of a tap's wiring on met1 to met3 nearest to a point: distance, net, x, y, layer and the wire's
# rectangle. A branch ends there.
set eco_branch_layers {met1 met2 met3}
set eco_shape_cache [dict create]

proc eco_net_shapes {net} {
    global eco_shape_cache eco_branch_layers
    set name [$net getName]
    if {![dict exists $eco_shape_cache $name]} {
        set shapes {}
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set iterator [odb::dbWireShapeItr]
            set shape [odb::dbShape]
            $iterator begin $wire
            while {[$iterator next $shape]} {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ni $eco_branch_layers} {
                    continue
                }
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax]]
            }
        }
        dict set eco_shape_cache $name $shapes
    }
    return [dict get $eco_shape_cache $name]
}

proc eco_nearest_shape {nets point} {
    lassign $point x y
    set best ""
    foreach net $nets {
        foreach shape [eco_net_shapes $net] {
            lassign $shape layer x0 y0 x1 y1
            set px [expr {min(max($x, $x0), $x1)}]
            set py [expr {min(max($y, $y0), $y1)}]
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net $px $py $layer [list $x0 $y0 $x1 $y1]]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no wire on [join $::eco_branch_layers {, }] among [llength $nets] tapped nets"
    }
    return $best
}

# CHOICE
# Gates take spares in list order. Each takes the free spare of its kind with the least sum of distances from its
# pins to what they join: the nearest pin of a new net on a spare already chosen, or the nearest wire of a tap's
# nets. A branch
# loads a net of release 1.3 and its paths, so its length counts eco_tap_weight times and a new wire's once, unless
# the gate list gives a pin another weight. A moved load's pin counts as a pin of its new net.
set eco_tap_weight 3
proc eco_cost {inst pins weights net_points taps skipped} {
    set cost 0
    set terms 0
    foreach {pin net} $pins {
        set point [eco_iterm_point [$inst findITerm $pin]]
        if {[string match tap:* $net]} {
            set weight [expr {[dict exists $weights $pin] ? [dict get $weights $pin] : $::eco_tap_weight}]
            set distance [lindex [eco_nearest_shape [dict get $taps [string range $net 4 end]] $point] 0]
            set cost [expr {$cost + $weight * $distance}]
            incr terms
        } elseif {[dict exists $net_points $net]} {
            set weight [expr {[dict exists $weights $pin] ? [dict get $weights $pin] : 1}]
            set nearest [tcl::mathfunc::min {*}[lmap other [dict get $net_points $net] {eco_distance $point $other}]]
            set cost [expr {$cost + $weight * $nearest}]
            incr terms
        }
    }
    return [list $cost $terms]
}

proc eco_choose {block taps gates moved} {
    set free [eco_free_spares $block]
    set chosen [dict create]
    set net_points [dict create]
    set skipped {}
    foreach entry $moved {
        lassign $entry name pin tap new_name
        set gate [eco_read_gate $block [string range $name end end]]
        lappend skipped [list [$gate getName] $pin]
        dict lappend net_points $new_name [eco_iterm_point [$gate findITerm $pin]]
    }
    foreach gate $gates {
        lassign $gate name kind function pins weights
        set best ""
        foreach inst [dict get $free $kind] {
            lassign [eco_cost $inst $pins $weights $net_points $taps $skipped] cost terms
            if {$terms && ($best eq "" || $cost < [lindex $best 0])} {
                set best [list $cost $inst]
            }
        }
        if {$best eq ""} {
            error "eco: no free spare of kind $kind for $name"
        }
        set inst [lindex $best 1]
        puts "eco: $name takes [$inst getName], [format %.1f [eco_um [lindex $best 0]]] um to what it joins"
        dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
        dict set chosen $name $inst
        foreach {pin net} $pins {
            if {![string match tap:* $net]} {
                dict lappend net_points $net [eco_iterm_point [$inst findITerm $pin]]
            }
        }
    }
    return $chosen
}

# EDITS
# Connects the chosen spares as the gate list says. A spare's pin leaves its tie net first, and a moved load leaves
# its old net. Returns the plan: new nets, tapped nets with their new pins and the nearest old pin, and the pins
# that nets lose, each with its pin boxes.
proc eco_json {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc eco_pin_entry {iterm} {
    set box [$iterm getBBox]
    return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A pin's shapes on the layout: layer and box each, in database units.
proc eco_pin_shapes {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            switch $orient {
                R0 { set rect [list $x0 $y0 $x1 $y1] }
                MX { set rect [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
                R180 { set rect [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] \
                    [expr {$height - $y0}]] }
                MY { set rect [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] }
                default { error "eco: [$inst getName] stands in orientation $orient" }
            }
            lassign $rect x0 y0 x1 y1
            lappend shapes [list [$layer getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] \
                [expr {$y + $y1}]]
        }
    }
    return $shapes
}

# A gate list's net: the nearest of a tap's nets, or the new net of that name.
proc eco_target {block taps name point skipped new_nets_var} {
    upvar $new_nets_var new_nets
    if {[string match tap:* $name]} {
        return [lindex [eco_nearest_shape [dict get $taps [string range $name 4 end]] $point] 1]
    }
    if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $new_nets $name]
}

proc eco_apply {block taps gates moved chosen} {
    set new_nets [dict create]
    set branches [dict create]
    set pruned {}
    set net_of [dict create]
    set skipped {}
    foreach entry $moved {
        lassign $entry name pin
        lappend skipped [list [[eco_read_gate $block [string range $name end end]] getName] $pin]
    }

    set connections {}
    foreach gate $gates {
        lassign $gate name kind function pins
        set inst [dict get $chosen $name]
        foreach {pin net_name} $pins {
            lappend connections [list [$inst findITerm $pin] $net_name]
        }
    }
    foreach entry $moved {
        lassign $entry name pin tap new_name
        lappend connections [list [[eco_read_gate $block [string range $name end end]] findITerm $pin] $new_name]
    }

    # Spares and their tie nets are held against the tools' repair: the change releases them for its own edits only.
    foreach connection $connections {
        lassign $connection iterm net_name
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            lappend pruned [list [$old getName] {*}[eco_pin_entry $iterm]]
            set old_held [$old isDoNotTouch]
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch $old_held
        }
        set net [eco_target $block $taps $net_name [eco_iterm_point $iterm] $skipped new_nets]
        set net_held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $net_held
        $inst setDoNotTouch $held
        if {[string match tap:* $net_name]} {
            dict lappend branches [$net getName] $iterm
        }
    }

    # Each new pin of a tapped net has its branch's end on the net's nearest wire. The old pin nearest to that end
    # stands for it in the timing study.
    set branch_list {}
    dict for {net_name iterms} $branches {
        set net [$block findNet $net_name]
        set targets {}
        set anchors {}
        foreach iterm $iterms {
            lassign [eco_nearest_shape [list $net] [eco_iterm_point $iterm]] distance - x y layer rect
            # The end is a square of the wire's width, on the wire, at the nearest point.
            lassign $rect x0 y0 x1 y1
            if {$x1 - $x0 >= $y1 - $y0} {
                set half [expr {($y1 - $y0) / 2}]
                set x0 [expr {max($x0, min($x - $half, $x1 - 2 * $half))}]
                set box [list $x0 $y0 [expr {$x0 + 2 * $half}] $y1]
            } else {
                set half [expr {($x1 - $x0) / 2}]
                set y0 [expr {max($y0, min($y - $half, $y1 - 2 * $half))}]
                set box [list $x0 $y0 $x1 [expr {$y0 + 2 * $half}]]
            }
            lappend targets [list {*}$box $layer $distance]
            set best ""
            foreach other [$net getITerms] {
                if {$other in $iterms} {
                    continue
                }
                set gap [eco_distance [list $x $y] [eco_iterm_point $other]]
                if {$best eq "" || $gap < [lindex $best 0]} {
                    set best [list $gap $other]
                }
            }
            lappend anchors [eco_pin_entry [lindex $best 1]]
        }
        lappend branch_list [list $net_name [lmap iterm $iterms {eco_pin_entry $iterm}] $targets $anchors]
    }
    return [list [dict keys $new_nets] $branch_list $pruned]
}

# The plan as JSON, with the shapes of every pin of the nets that it names.
proc eco_write_plan {block plan path} {
    lassign $plan new_nets branches pruned
    set json "\{\n  \"route\": \[[join [lmap net $new_nets {eco_json $net}] {, }]\],\n  \"branches\": \[\n"
    set items {}
    set pins [dict create]
    foreach branch $branches {
        lassign $branch net new targets anchors
        lappend items [format {    {"net": %s, "pins": [%s], "anchor": [%s, %s], "targets": [%s], "anchors": [%s]}} \
            [eco_json $net] \
            [join [lmap pin $new {format {[%s, %s]} [eco_json [lindex $pin 0]] [eco_json [lindex $pin 1]]}] {, }] \
            [eco_json [lindex $anchors 0 0]] [eco_json [lindex $anchors 0 1]] \
            [join [lmap target $targets {format {[%d, %d, %d, %d, %s]} {*}[lrange $target 0 3] \
                [eco_json [lindex $target 4]]}] {, }] \
            [join [lmap pin $anchors {format {[%s, %s]} [eco_json [lindex $pin 0]] [eco_json [lindex $pin 1]]}] {, }]]
        foreach pin [concat $new $anchors] {
            dict set pins [lindex $pin 0]/[lindex $pin 1] [eco_pin_shapes \
                [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]]
        }
    }
    append json [join $items ",\n"] "\n  \],\n  \"pruned\": \[\n"
    set items {}
    foreach entry $pruned {
        lassign $entry net inst pin x0 y0 x1 y1
        set first [lindex [eco_pin_shapes [[$block findInst $inst] findITerm $pin]] 0]
        lappend items [format {    {"net": %s, "inst": %s, "pin": %s, "box": [%d, %d, %d, %d], "layer": %s}} \
            [eco_json $net] [eco_json $inst] [eco_json $pin] {*}[lrange $first 1 4] [eco_json [lindex $first 0]]]
        dict set pins $inst/$pin [eco_pin_shapes [[$block findInst $inst] findITerm $pin]]
        foreach iterm [[$block findNet $net] getITerms] {
            dict set pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [eco_pin_shapes $iterm]
        }
    }
    foreach net [concat $new_nets [lmap branch $branches {lindex $branch 0}]] {
        foreach iterm [[$block findNet $net] getITerms] {
            dict set pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [eco_pin_shapes $iterm]
        }
    }
    append json [join $items ",\n"] "\n  \],\n  \"pins\": \{\n"
    set items {}
    dict for {name shapes} $pins {
        lappend items [format {    %s: {"boxes": [%s]}} [eco_json $name] [join [lmap shape $shapes {
            format {[%s, %d, %d, %d, %d]} [eco_json [lindex $shape 0]] {*}[lrange $shape 1 4]}] {, }]]
    }
    append json [join $items ",\n"] "\n  \}\n\}\n"
    set file [open $path w]
    puts -nonewline $file $json
    close $file
}
