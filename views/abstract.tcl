# ------------------------------------------------------------------------
# abstract.tcl : abstract LEF of the routed block
# ------------------------------------------------------------------------

foreach name {VIEWS_ODB VIEWS_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 2
    }
}
if {![file exists $::env(VIEWS_ODB)]} {
    puts "FAIL setup: no database $::env(VIEWS_ODB)"
    exit 2
}

set start [clock seconds]
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------

set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline [$point getX] [$point getY]
}
if {[lrange $outline 0 1] eq [lrange $outline end-1 end]} {
    set outline [lrange $outline 0 end-2]
}

# Horizontal bands of the outline, each with its spans in x
set edges {}
foreach {x y} [concat $outline [lrange $outline 0 1]] {
    if {[info exists last_x] && $x == $last_x && $y != $last_y} {
        lappend edges [list $x [expr {min($y, $last_y)}] [expr {max($y, $last_y)}]]
    }
    set last_x $x
    set last_y $y
}
set levels {}
foreach {x y} $outline {
    lappend levels $y
}
set levels [lsort -integer -unique $levels]

set bands {}
foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings {}
    foreach edge $edges {
        lassign $edge x low high
        if {$low <= $middle && $middle < $high} {
            lappend crossings $x
        }
    }
    lappend bands [list $bottom $top [lsort -integer $crossings]]
}

proc micron {value} {
    set text [format %.3f [expr {$value / double($::dbu)}]]
    return [string trimright [string trimright $text 0] .]
}

proc clip {box} {
    lassign $box x0 y0 x1 y1
    set pieces {}
    foreach band $::bands {
        lassign $band bottom top crossings
        set low  [expr {max($y0, $bottom)}]
        set high [expr {min($y1, $top)}]
        if {$low >= $high} continue
        foreach {left right} $crossings {
            set from [expr {max($x0, $left)}]
            set to   [expr {min($x1, $right)}]
            if {$from < $to} {
                lappend pieces [list $from $low $to $high]
            }
        }
    }

    # Pieces of the same span in adjacent bands join again
    set joined {}
    foreach piece $pieces {
        lassign $piece from low to high
        set match -1
        for {set index 0} {$index < [llength $joined]} {incr index} {
            lassign [lindex $joined $index] left bottom right top
            if {$left == $from && $right == $to && $top == $low} {
                set match $index
            }
        }
        if {$match < 0} {
            lappend joined $piece
        } else {
            lset joined $match 3 $high
        }
    }
    return $joined
}

# ------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------

file delete -force $::env(VIEWS_OUTPUT)
set written $::env(VIEWS_OUTPUT).written
write_abstract_lef $written
set file [open $written]
set lines [split [read $file] \n]
close $file
file delete $written

# ------------------------------------------------------------------------
# Obstructions clipped to the L
# ------------------------------------------------------------------------

set begin [lsearch -exact $lines "  OBS"]
set end   [lsearch -exact -start [expr {$begin + 1}] $lines "  END"]
if {$begin < 0 || $end < 0} {
    puts "FAIL abstract: the written abstract has no whole OBS section"
    exit 2
}

# The database marks the box outside the L as an obstruction on every
# layer, and the writer merges it into the routing obstructions, so every
# rectangle is cut back to the L
set layers  {}
set kept    0
set clipped 0
set dropped 0
foreach line [lrange $lines [expr {$begin + 1}] [expr {$end - 1}]] {
    if {[regexp {^    LAYER (\S+) ;$} $line -> layer]} {
        lappend layers $layer
        set shapes($layer) {}
    } elseif {[regexp {^     RECT  (\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1] && [info exists layer]} {
        set box {}
        foreach value [list $x0 $y0 $x1 $y1] {
            lappend box [expr {round($value * $dbu)}]
        }
        set pieces [clip $box]
        if {$pieces eq [list $box]} {
            lappend shapes($layer) $line
            incr kept
            continue
        }
        incr [expr {$pieces eq "" ? "dropped" : "clipped"}]
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            lappend shapes($layer) "     RECT  [micron $x0] [micron $y0] [micron $x1] [micron $y1] ;"
        }
    } else {
        puts "FAIL abstract: unexpected line in the obstructions: $line"
        exit 2
    }
}

# The L goes last on layer OVERLAP, because OpenROAD's reader drops the
# rest of the OBS after a layer that its technology lacks
set obstructions {}
set emptied {}
foreach layer $layers {
    if {$shapes($layer) eq ""} {
        lappend emptied $layer
        continue
    }
    lappend obstructions "    LAYER $layer ;" {*}$shapes($layer)
}
set polygon {}
foreach value $outline {
    lappend polygon [micron $value]
}
lappend obstructions "    LAYER OVERLAP ;" "     POLYGON  $polygon ;"

set file [open $::env(VIEWS_OUTPUT) w]
puts -nonewline $file [join [concat [lrange $lines 0 $begin] $obstructions [lrange $lines $end end]] \n]
close $file

puts "Outline: [llength $bands] bands, OVERLAP polygon $polygon"
puts "Obstructions: $kept kept, $clipped cut back to the L, $dropped dropped in the notch"
puts "Layers left without obstruction: [expr {$emptied eq "" ? "none" : $emptied}]"
puts "Wrote [file tail $::env(VIEWS_OUTPUT)] in [expr {[clock seconds] - $start}] s"
