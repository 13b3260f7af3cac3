# Floorplan picture

# views and layout
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# name each memory by its role
set labels {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^u_payload(\d+)\.u_macro$} $name -> bank]} {
        set lines [list payload "bank $bank"]
    } elseif {$name eq "u_link.u_macro"} {
        set lines {page links}
    } elseif {[regexp {^u_ctx_(arrival|playout)\.u_macro$} $name -> side]} {
        set lines [list $side contexts]
    } elseif {[regexp {^u_window(\d+)\.u_macro$} $name -> index]} {
        set lines [list window "extremes $index"]
    } else {
        error "picture: no role for macro $name ([[$inst getMaster] getName])"
    }
    lappend labels [$inst getBBox] $lines
}
if {$labels eq {}} {
    error "picture: no macros in $::env(PICTURE_DEF)"
}
puts "picture: [expr {[llength $labels] / 2}] macros labelled"

# label size and line pitch at the picture's scale
# The viewer leaves a margin of about 8% around the layout, which the scale allows for.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]
set font_size [expr {max(9, $width / 60)}]
set microns_per_pixel [expr {1.08 * [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]] / $width}]
set line_offset [expr {0.8 * $font_size * $microns_per_pixel}]

# image
# Labels need the viewer itself, so the drawing runs inside a hidden window that closes when done.
file delete $::env(PICTURE_PNG)
gui::show {
    gui::set_display_controls "Misc/Instances/Names" visible false
    foreach {box lines} $labels {
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        gui::add_label $x [expr {$y + $line_offset}] [lindex $lines 0] center black $font_size
        gui::add_label $x [expr {$y - $line_offset}] [lindex $lines 1] center black $font_size
    }
    save_image -width $width $::env(PICTURE_PNG)
} false
if {![file exists $::env(PICTURE_PNG)]} {
    error "picture: $::env(PICTURE_PNG) was not written"
}
puts "picture: wrote $::env(PICTURE_PNG)"
