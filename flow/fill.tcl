# Metal fill, drawn by the final stage and, where a level asks, for the ECO stage's judgement
# The fill keeps out of the ADC band, so the L is filled as two boxes that stop at its edge.
proc draw_metal_fill {} {
    global die_margin_x die_margin_y core_width core_height notch_width notch_height notch_band fill_rules
    set x0 $die_margin_x
    set y0 $die_margin_y
    set x1 [expr {$x0 + $core_width}]
    set y1 [expr {$y0 + $core_height}]
    set notch_x [expr {$x1 - $notch_width - $notch_band}]
    set notch_y [expr {$y1 - $notch_height - $notch_band}]
    density_fill -rules $fill_rules -area [list $x0 $y0 $x1 $notch_y]
    density_fill -rules $fill_rules -area [list $x0 $notch_y $notch_x $y1]
}
